Run 33: where the UHD level's placed buffer chains come from, and their removal
===============================================================================

Design review V1 asks where the chains of small buffers on the UHD level's
worst placed paths come from, and whether they can be removed at that
cause. This run read the synthesis netlist, the floorplan step's log and
database, and the placed database of run 29's stacked arrangement (RTL
4308e83, the synthesis netlist unchanged since), tried two cures on the
level's own outline and settings, and placed the three arrangements again
with the cure taken. Figures are the trial timing's (``make
uhd-placed-timing``: slow corner, placement parasitics, SRAM lead 0.85 ns,
before any timing repair) and, after the tree, ``make uhd-cts-timing``;
routed figures are the flow's own final report, not the sign-off's.

Where the chains come from
--------------------------

Run 29's worst placed path (-0.874 ns, 23 endpoints failing, TNS
-14.93 ns over all classes) runs from ``u_fwd_checker.c1_row_first``
through 17 gates and one of placement's ``buf_8``, then through ten
``buf_1``/``buf_2`` of synthesis in series, the last eight each driving
eight loads, into ``u_fwd_checker.u_upconv.current_bottom[34]``; the ten
buffers take 3.26 ns of the path.

- The synthesis netlist has 4,496 buffers in 1,015 trees, at most four in
  series; those ten buffers are one tree of three levels there (one
  buffer driving another, which drives the other eight side by side). At about 60,000 cells and a given clock, synthesis
  builds every wide fan-out as such a plain tree and leaves it to layout
  to rebuild, and it leaves the reset synchronizer's net to 938 flops
  unbuffered.
- The floorplan step's stock repair (``repair_timing -setup`` with the
  sequence unbuffer, sizeup, swap, vt_swap) times the netlist before
  placement under wire load models. It found that reset net's 938 recovery
  endpoints at -20.4 ns, removed 1,507 of synthesis's buffers and inserted
  1,409, and left the data fan-outs as chains: the floorplan database has
  3,191 buffers with up to ten in series, and the eight side by side in
  the tree above became a chain of eight.
- Placement's repair (``repair_design``) keeps them, since each meets the
  fan-out limit of eight, so they set the placed figure before repair. The
  tree stage's timing repair takes them out (+0.820 ns after the tree).

The same floorplan step runs in the released levels, whose netlists are
under 30,000 gates; they are left as they are.

Two cures
---------

Both on the level's outline and settings, each in a build folder of its
own, placed, through the tree stage and routed:

======================================  ================  ================  ================
figure                                  before (runs 29,  A: synthesis      B: floorplan
                                        30)               builds timed      removes
                                                          trees             synthesis's
                                                                            buffers
======================================  ================  ================  ================
netlist cells / buffers                 60,794 / 4,496    60,258 / 10       60,794 / 4,496
placed WNS / TNS, ns                    -0.874 / -14.93   -0.069 / -0.07    -0.211 / -1.00
placed failing endpoints                42                1                 10
placed, logic between registers         -0.874            +0.080            +0.442
placed, ports                           -0.384            -0.069            -0.211
after the tree, all endpoints, ns       +0.820            +0.862            +1.122
routed setup / hold, flow report, ns    +0.811 / 0.075    +0.885 / 0.086    +1.139 / 0.060
standard cells routed                   72,016            71,884            71,092
routed wire                             3.667 m           3.588 m           3.385 m
======================================  ================  ================  ================

A: synthesis told that the flow keeps its buffers, so that it builds the
fan-outs as timed trees itself (of inverters: 10,797 ``inv_1`` against
7,565). B: the floorplan step removes every synthesis buffer in place of
its stock repair (``REMOVE_ABC_BUFFERS = 1``, which the stock flow lists
as deprecated in favour of a slack margin on that repair; 4,496 buffers
removed), and placement's repair builds the fan-outs where the cells
stand. The released levels' flows are unchanged in both.

A gives the better placed figure; B the better tree-stage and routed
figures, the fewest cells and 7.7% less wire. B is taken, in
flow/config_uhd.mk; A's change to the synthesis script was not kept. Its floorplan database has no buffer.

What stays
----------

With B, the worst placed paths are ten port paths from ``occ_ready``
(input budget 3.9 ns of the 8.695 ns period) into ``u_out.occ_data``,
worst -0.211 ns: after the input buffer, 7 gates and three of placement's
own slew buffers, an ``and4_1`` drives 0.103 pF over a long wire (0.82 ns).
The tree stage's timing repair sizes it (+1.122 ns after the tree). Logic
between registers is at +0.442 ns (``c1_row_first`` into
``u2_bottom_x[47]``, 27 cells). Placement's own repair (``repair_design``)
also strings buffers in series on long, wide nets (up to 24 in the placed
database); these are placement's buffers for slew and fan-out, which
timing repair after the tree rebuilds, and they stay.

The arrangements again
----------------------

With B, the three arrangements placed again (``make uhd-arrangements``,
band 0.6, gap 160 um):

==============  ===================  ===========  ======  =========  ============
arrangement     placed WNS / TNS     after the    wire    overflow   longest
                (ns)                 tree (ns)    (m)     (tracks)   crossing (um)
==============  ===================  ===========  ======  =========  ============
rows            -1.202 / -16.50      +1.018       4.75    10         1,430
fields outer    -0.457 / -4.00       +0.914       4.74    1          1,823
stacked         -0.211 / -1.00       +1.122       4.47    2          1,274
==============  ===================  ===========  ======  =========  ============

Wire is the trial global route's. The stacked arrangement now has the best
figure on every count but overflow (2 tracks against 1). The rows'
worst path is a chain of 13 of placement's slew buffers across the spread
upconverter (-1.202 ns); the fields-outer's, port paths from ``occ_ready``.
The stacked arrangement stays.

Next
----

The level's layout rebuilt with B (commit 856ade7) read a transition of
0.801 ns (limit 0.8) at the sign-off's extraction on two SRAM gate copies'
scan enables, driven from one ``buf_16`` over 3,252 um of wire; that and
its fix are in run 34's record.
