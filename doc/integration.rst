Motion-occlusion classifier: integration notes
==============================================

``occ_top`` is delivered as one hardened block for the frame-rate
converter's top level. These notes give what the chip needs to place,
supply, clock and time it. The ports and registers are in the interface
notes, and the block's function is in the specification.

Outline and pins
----------------

The die is 2,215.20 x 1,583.82 um, with the origin at its lower left corner.
Positions below are for the block placed in R0.

================  ============  ========================================
edge              layer         pins
================  ============  ========================================
west              Metal3        ``fwd_*``, ``bwd_*`` (68)
east              Metal3        ``occ_*`` (34)
south             Metal2        AHB-Lite, ``clk``, ``hclk``, ``rst_n``,
                                ``test_mode``, ``scan_en``, ``scan_in``,
                                ``scan_out`` (117)
top               TopMetal1     ``VDD``, ``VSS`` (29 straps each)
================  ============  ========================================

The 200 x 200 um corner of the core at the northeast is kept free for the
chip's process monitor, together with the die margin beside it (x from
1,998.88 um and y from 1,372.48 um to the die's edges). It holds no cell
and no Metal1 to Metal5 shape of the block. Only the block's TopMetal1
straps cross it, so the monitor can be wired on Metal1 to Metal5 from the
north and east edges.

Metal1 to Metal5 and TopMetal1 belong to the block over its whole area. The
chip may route over it on TopMetal2 only.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide and running
north-south over the full height. Both nets repeat every 75.6 um, with VSS
centres at x = 46.32 + 75.6 k um and VDD centres 8 um east of them
(k = 0 to 28). Metal5 straps over the SRAMs and Metal1 rails under the rows
carry the supply down.

The chip must run TopMetal2 straps east-west over the block, VDD and VSS
alternating, with at most 150 um between two straps of one net, and join
them to every TopMetal1 strap of the same net that they cross with TopVia2.
The block's static drop was measured with feed points at those crossings,
for VDD straps at y = 37.5 + 150 k um and VSS straps at y = 112.5 + 150 k um
(signoff/occ_sources.toml, made by ``make power-sources``). The requirements'
3% per rail is all the block's, measured from those crossings. The drop in
the chip's own grid above them belongs to the chip's budget.

At the typical corner the workload draws 59.0 mW, of which 16.0 mW in the
SRAMs and 12.2 mW in the clock trees (run 42). The 135 MHz grade draws
55.1 mW, of which 14.9 mW in the SRAMs and 14.2 mW in the clock trees
(run 42).

Clocks and resets
-----------------

``clk`` (8.695 ns, 7.407 ns in the 135 MHz grade) and ``hclk`` (20 ns) are
asynchronous. The block's own trees give these mean latencies from the pins
to the registers (the clock tree report on the sign-off parasitics, run
42), the same in the base and the ECO revision, since the ECO touched no
clock cell:

=================  ========  ========  ========
clock              slow      typical   fast
=================  ========  ========  ========
``clk``, base      1.85 ns   1.17 ns   0.79 ns
``hclk``, base     0.69 ns   0.43 ns   0.29 ns
``clk``, grade     2.12 ns   1.34 ns   0.91 ns
``hclk``, grade    0.76 ns   0.48 ns   0.33 ns
=================  ========  ========  ========

The port budgets of the stream and AHB interfaces count from the mean
clock arrival at the registers, so the chip's clock tree must balance the
block's ``clk`` pin against the interpolator's and the estimator's
registers with these latencies included. The SRAM clock pins are clocked
0.75 ns (slow) and 0.31 ns (fast) ahead of the registers inside the block
(0.87 and 0.38 ns in the grade), which the chip does not see.

``rst_n`` may be asserted at any time. It is released inside the block
through a two-stage synchronizer on ``clk``. ``hresetn`` must be released
in step with ``hclk``, as AHB requires, and is timed as an ``hclk`` input.
Inside the block ``hresetn`` also reaches ``clk``, at a two-stage reset
synchronizer that keeps the core from starting a frame pair: after a fabric
reset alone the frame pair in progress finishes and the next starts only
once ``CTRL.EN`` is written with 1.

Test
----

Scan shift and capture run both clocks at 40 ns, with ``scan_en`` and
``test_mode`` from the tester. Chains 0 to 6 shift on ``clk`` and chain 7
on ``hclk``. In function mode ``scan_en`` and ``test_mode`` must be tied to
0. Chains 0, 1, 3 and 5 hold 848 flip-flops each, chains 2, 4 and 6 hold
849 and chain 7 holds 325.

The 135 MHz grade is screened at speed as well. Its ``atspeed`` mode
(``occ_top_atspeed.sdc``) times every register path at the function
mode's periods and port budgets with ``test_mode`` high and ``scan_en``
low: the chains are loaded in shift mode, then the tester gives one launch
and one capture pulse on ``clk`` at 7.407 ns and on ``hclk`` at 20 ns. The
tester must hold ``rst_n`` and ``hresetn`` high from the last shift
cycle through the capture pulse, since with ``test_mode`` high they reach
the core registers and the core's configuration flag directly.

Since release 1.2 the grade has 21 more clock gates (specification, Power
at 135 MHz). Their test enable is ``scan_en``, as for the three gates
before them, so shift clocks every register. In capture and at-speed
mode ``scan_en`` is low and each gate follows its own enable, so a
pattern loads a gated register only where its enable is set in the
pattern, and the enables' paths are tested at speed. The chains, their
lengths and the ports are unchanged.

Revisions
---------

Five revisions of the block and a sixth level, for the UHD part (section
UHD level), are delivered. The first three have the same
outline, pins, pin order, macro places and function; the fourth, the
compact derivative, keeps the function, pins and pin order in a smaller
outline (section Compact derivative). The base and the ECO revision
also share their clock tree and nearly every cell, while the 135 MHz grade
is built afresh from synthesis, with an RTL patch of its own for power
since release 1.2, and drops into the same place in the chip:

===========  ===================================  ======================================
revision     for                                  limits
===========  ===================================  ======================================
base         engineering samples                  hold uncertainty 0.04 ns, transition
                                                  1.2 ns
ECO          the production stepping              hold uncertainty 0.06 ns, transition
                                                  0.8 ns
135 MHz      the production stepping's faster     ``clk`` at 7.407 ns, hold uncertainty
grade        grade                                0.06 ns, transition 0.8 ns, at-speed
                                                  test mode
compact      the production stepping's cost-down  as the ECO revision, in 80% of the
             derivative                           base's die, with spare cells
compact,     the derivative's first metal         as the derivative; the class rule
metal        revision                             of section Metal revision
revision
UHD level    the 3840 x 2160 part                 as the ECO revision, four lanes,
                                                  1024-deep macros, in an outline of
                                                  its own, die area goal 5,660,000 to
                                                  5,760,000 um2
===========  ===================================  ======================================

The ECO revision is the base with 32 buffers added and 281 drivers resized
for transition, and no hold cell, since the base already held hold at
0.06 ns (``make eco-report``, run 42). Its cells and wires differ from the
base only around those 313 cells and the 181 cells (0.371%) that
legalization moved to make room for them. Both were timed and signed off with the
kit's standard-cell Liberty, revision 0.1.4, and the kit's SRAM Liberty,
which the chip's timing must read too: the flow platform's older copy
(0.1.3) reads fast-corner hold about 0.1 ns better.

Compact derivative
------------------

The fourth revision, ``occ_compact``, is the production stepping's
cost-down derivative: the same function, ports, pin order, interface
edges, limits and modes as the ECO revision in a die of 1,984.80 x
1,413.72 um (2,805,951 um2, 80% of the base's), with spare cells for
metal-only changes. It does not drop into the base's place: the chip
places it anew.

=================  ============================================================
item               derivative
=================  ============================================================
die                1,984.80 x 1,413.72 um, origin at the lower left corner
keep-out           the core's northeast 200 x 200 um with the die margin
                   beside it (x from 1,768.48 um, y from 1,202.38 um)
west pins          Metal3, 4.2 um pitch: ``bwd_*`` from y = 541.80 to
                   680.40 um, ``fwd_*`` from 731.64 to 870.24 um
east pins          Metal3, 4.2 um pitch: ``occ_*`` from y = 636.72 to
                   775.32 um
south pins         Metal2, 2.88 um pitch, in the base's order, from x =
                   808.32 to 1,176.48 um; ``clk`` at 1,107.84 um
supply straps      TopMetal1, 40 of each net, VSS centred at x = 43.04 +
                   48.48 k um and VDD 8 um east of it (k = 0 to 39)
=================  ============================================================

The chip's TopMetal2 straps are as for the other revisions (at most
150 um apart for each net), and the static drop was measured with feed
points at their crossings with the block's straps, VDD at y = 37.5 + 150
k um and VSS at y = 112.5 + 150 k um (signoff/occ_compact_sources.toml):
0.040% (0.48 mV) on VDD. At the typical corner the workload draws
59.2 mW, of which 16.0 mW in the SRAMs and 12.1 mW in the clock trees
(run 42).

The mean clock latencies are 1.80, 1.13 and 0.75 ns for ``clk`` and 0.64,
0.40 and 0.27 ns for ``hclk`` at the slow, typical and fast corners, and
the SRAM pins are clocked 0.70 ns (slow) and 0.28 ns (fast) ahead of the
registers (run 42). The fast lead is under the 0.31 ns that the plan aims
at for the SRAM input hold, which the sign-off's hold check meets with
+0.078 ns at the fast corner. The chains are those of the other
revisions with the 56 spare flip-flops added by location: chains 0, 1, 3
and 5 hold 856 flip-flops, chains 2, 4 and 6 hold 857 and chain 7 holds
325. ``make compact-handoff`` writes the views
of section Hand-off views from the closed layout into
``build/occ_compact/closing/handoff``.

A later fix on this revision may change Metal1 to TopMetal1 and the vias
between them only (specification, Compact derivative). It needs this
revision's routed database and final DEF as its start, the spare-cell
census to find the nearest cluster of each kind, and a sign-off
configuration whose [frozen] table keeps ``base_layers`` against this
revision's final DEF. The chip sees the changed revision through the same
outline, pins and straps, and new timing views.

Metal revision
--------------

The fifth revision, ``occ_compact_a1``, is the compact derivative's first
metal revision. It classes a pixel whose forward and backward checks both
fail as unreliable (class 3) whatever its hit counts; the other revisions
class such a pixel covered or uncovered on the hit counts alone (interface
notes, Class rule by revision). The interpolator sees only that: in the
1080p workload 628 of 2,073,600 pixels (0.03%) move from class 1 or 2 to
3, with the same error, and everything else on ``occ_data``, the stream's
timing, ``DEGRADED``, ``DROPPED`` and the registers is unchanged.

The revision changes Metal1 to Metal3 and Via1 to Via2 of the derivative
and nothing else: its outline, pins, keep-out, straps, cells, fill and
clock tree are the derivative's, so it drops into the derivative's place
with the same power feed. Its timing views differ from the derivative's
only inside the block (the class registers' inputs, 0.79 ns less setup
slack at worst, +1.804 ns); the ports' timing, the clock latencies and
the SRAM lead are the derivative's, and the model check gives 2.4, 2.0
and 1.4 ps at the slow, typical and fast corners (run 42). Power at the
typical corner is 59.2 mW, as the derivative's. ``make a1-handoff`` writes its views into
``build/occ_compact_a1/metal/handoff``; its spares used are listed by the
spare census (``make a1-spare-census``), so a later change knows which are
left: 54 clusters untouched, cluster 24 with its delay cell and flip-flop
only, and cluster 25 with an inverter, the NAND, the NOR, the
``sg13g2_buf_8``, the delay cell and the flip-flop.

UHD level
---------

The sixth level, ``occ_uhd``, is the classifier of the converter's 3840 x
2160 part. It has the metal revision's function and class rule at four
pixels a cycle, the same ports, clocks, modes and pin order, and its own
outline, macros and grid. Its figures below are those of run 43.
Positions are for the
block placed in R0, with the origin at the die's lower left corner.

==================  =============================================================
item                UHD level
==================  =============================================================
die                 2,841.60 x 2,026.08 um (5,757,309 um2), core from (16.32,
                    11.34) to (2,825.28, 2,014.74) um
macros              eight 1024-deep macros: hit maps in the outer rows, each
                    field's banks stacked at one end of the inner rows (forward
                    west, backward east)
west edge           Metal3, ``fwd_*`` and ``bwd_*`` (68), y from 427.6 to
                    1,598.5 um
east edge           Metal3, ``occ_*`` (34), y from 943.7 to 1,082.3 um
south edge          Metal2, AHB-Lite, ``clk``, ``hclk``, ``rst_n``,
                    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (117),
                    x from 1,236.5 to 1,605.1 um
pin order           the base's along each edge (sign-off frozen check)
keep-out            the core's northeast 200 x 200 um with the die margin beside
                    it (x from 2,625.28 um, y from 1,814.74 um), with no cell and
                    no Metal1 to Metal5 shape; only TopMetal1 straps cross it
==================  =============================================================

Metal1 to Metal5 and TopMetal1 belong to the block over its whole area, and
the chip may route over it on TopMetal2 only, as for the base.

The supply pins are TopMetal1 straps, 4 um wide and running north-south
over the core's height (y from 11.12 to 2,014.96 um), 58 of each net. VSS
centres lie at x = 38.72 + 48.24 k um and VDD centres 8 um east of them
(k = 0 to 57). Metal5 straps over the
SRAMs and Metal1 rails under the rows carry the supply down. The chip joins
them from TopMetal2 as for the base (section Power). The block's static
drop is 0.047% (0.57 mV) with feed points at those crossings, for VDD
straps at y = 37.5 + 150 k um and VSS straps at y = 112.5 + 150 k um
(signoff/occ_uhd_sources.toml, made by ``make uhd-power-sources``).

At the typical corner the UHD workload (2,775,830 cycles a frame pair)
draws 74.3 mW, of which 20.1 mW in the SRAMs and 17.7 mW in the clock
trees, and the 1080p workload (703,557 cycles) draws 73.7 mW
(signoff/occ_uhd_power_1080p.toml, a sign-off power run on the same
layout), both within the level's goal of 78.0 mW. The clock runs on in
both, so power differs little, and a frame pair takes 1.79 mJ at UHD and
0.45 mJ at 1080p. The level's power recovery comes from 15 clock gates on
register groups that load in under 10% of cycles and from hit-map reads
that the merge would discard, which are not issued to the macros
(specification, Power recovery of the UHD level). The clock trees have
451 ``sg13g2_buf_4``, 846 ``sg13g2_buf_8`` and 186 ``sg13g2_buf_16``
(run 43); the flow leaves the choice of buffers to the tree synthesis,
and they draw 3.3 mW more than on the layout of release 1.6, whose trees
drew 14.4 mW.

Clock latencies from the pins to the registers (the clock tree report on
run 43's sign-off parasitics, means):

=================  ========  ========  ========
clock              slow      typical   fast
=================  ========  ========  ========
``clk``            2.40 ns   1.52 ns   1.03 ns
``hclk``           0.75 ns   0.48 ns   0.32 ns
=================  ========  ========  ========

The SRAM clock pins are clocked 0.873 ns (slow) and 0.366 ns (fast) ahead
of the registers inside the block. That lead is a condition of the read
paths: the 1024-deep macros' clock to ``DOUT`` is 7.27 to 7.71 ns at the
slow corner, and their reads land in registers at the macros' pins with
+0.80 ns at this lead. The block is designed for a lead of 0.80 to
0.90 ns at the slow corner and at least 0.31 ns at the fast one. The chip
sees only the ``clk`` pin, so this needs nothing of it, but an ECO that
touches the block's clock tree must keep the lead in that window. The
lead is set by two trim cells ahead of the SRAM branch's root
(``sram_clock_trim`` and ``sram_clock_trim2``, a ``buf_4`` and a
``dlygate4sd2_1`` in run 43),
which the flow chooses by the lead it measures and the
closing ECO resizes in place if the routed lead leaves the window.

Scan has seven ``clk`` chains of 1,138 or 1,139 flip-flops (chains 2, 4
and 6 hold 1,139) and chain 7 with the 333 ``hclk`` flip-flops, on the
base's ports. Its 15 clock gates beyond the base's each have ``scan_en``
as their test enable, so that every gated flip-flop is clocked in shift,
and scan shift passes through all eight chains on the final netlist.
Each chain ends on a flip-flop that drives at most seven cell inputs, so
that no scan output stands behind a fan-out tree: the latest clock to
output at the slow corner is 3.30 to 3.67 ns on the ``clk`` chains and
1.69 ns on chain 7 (the model check's flat timing, run 43).

The registers differ from the base's in four places (interface notes,
Registers): ``FRAME_SIZE`` resets to 480 x 270 blocks (``0x010E_01E0``) and
takes ``BW`` up to 480 and ``BH`` up to 270, ``BUDGET`` resets to
``0x0400_0400``, and ``DEGRADED`` and ``DROPPED`` count 24 bits in place
of 22.

``make uhd-handoff`` writes its views into ``build/occ_uhd/closing/handoff``
(the closing ECO's layout), each corner's timing model in a session of its
own. The model check gives 4.4, 2.8 and 2.1 ps at most at the slow,
typical and fast corners (run 43), each on ``occ_data[31]``'s clock to
output.

Stepping B0 of the UHD part
---------------------------

The seventh level, ``occ_uhd_b0``, is the UHD part's next stepping. It is
the UHD level with two read-only registers, OCCLUDED (0x2C) and UNRELIABLE
(0x30), the last frame pair's counts of occluded and unreliable pixels
(interface notes, Registers), made by an ECO on the UHD level's routed
layout and a closing ECO on its own extraction. Its figures are those of
run 43.

For chip integration it is the UHD level's block: the same outline, pins,
pin shapes and order, macros and places, power grid and feed points
(signoff/occ_uhd_sources.toml, which the stepping's layout gives again),
the same ports, clocks, modes and constraints. What differs:

- Firmware can read both counts after each frame pair's interrupt; every
  other register, the streams and their throughput are the UHD level's.
- Scan chains 0, 2, 3 and 4 grew by 96, 1, 37 and 10 flip-flops to 1,234,
  1,140, 1,175 and 1,149, and chain 7 by 48 to 381; chains 1, 5 and 6
  keep 1,138, 1,138 and 1,139, and every chain keeps its last flip-flop.
  The scan patterns are the stepping's own.
- The worst setup path is +0.734 ns at the slow corner (+0.790 ns in the
  UHD level), and the mean latency to the registers is 2.41, 1.53 and
  1.03 ns for ``clk`` and 0.77, 0.49 and 0.33 ns for ``hclk`` at the slow,
  typical and fast corners. The SRAM lead is 0.883 ns slow and 0.368 ns
  fast; the reads keep +0.81 ns at the slow corner.
- Register skew inside the block is 0.206 ns at the slow corner, over the
  clock tree's aim of 0.2 ns (0.147 ns in the UHD level), from the new
  leaves. Timing passes at every corner with it.
- Power on the UHD workload is 74.9 mW at the typical corner (74.3 mW in
  the UHD level); the static drop stays 0.047% (0.57 mV).

``make uhd-b0-level-handoff`` writes its views into
``build/occ_uhd_b0/closing_eco/handoff``. The model check gives 4.4, 2.9
and 2.2 ps at most at the slow, typical and fast corners (run 43), each
on ``occ_data[31]``.

Hand-off views
--------------

``make handoff`` builds the base's views from its routed database into
``build/occ/handoff``, and ``make signoff`` builds the ECO revision's into
``build/occ/eco/handoff``, the grade's into ``build/occ_135/handoff``
(``make grade-handoff``) and the compact derivative's into
``build/occ_compact/closing/handoff`` (``make compact-handoff``), the
metal revision's into ``build/occ_compact_a1/metal/handoff`` (``make
a1-handoff``), and the UHD level's into ``build/occ_uhd/closing/handoff``
(``make uhd-handoff``). Each set is checked against itself (ports, pins,
arcs and the order of the corners), and each timing model against flat
timing of its routed block at its corner (``make model-check``: input
setup and hold and clock to output of every timed port within 5 ps, with
each input timed in the context in which the model writer times it, the
other inputs at the design's transition limit for setup and at 0 for
hold). The largest differences at the slow corner are 2.0, 2.0, 2.3,
2.4 and 2.4 ps in the base, the ECO revision, the grade, the derivative
and the metal revision (run 42), and 4.4 ps in the UHD level and stepping
B0 (run 43). That context raises the models' setup
requirements of the AHB address inputs by up to 6.4 ps (``haddr[11]``,
the grade; 6.0 ps in the UHD level and 4.4 ps in the base) over a drive of
``sg13g2_buf_4``, since their decode shares gates, so for a sharper drive
the models are up to 6.4 ps pessimistic.

==============================  ==========================================================
view                            contents
==============================  ==========================================================
``occ_top.gds``                 the routed layout with the SRAMs' and cells' layouts merged
``occ_top.lef``                 abstract: pins, TopMetal1 supply straps, Metal1 to TopMetal1
                                closed except over the keep-out
``occ_top.v``                   netlist without fill, decap and antenna cells
``occ_top_power.v``             netlist with supply connections and antenna cells
``occ_top.spef``                parasitics from the kit's extraction rules
``occ_top_<corner>.lib``        timing model for slow_1p08V_125C, typ_1p20V_25C and
                                fast_1p32V_m40C, each written alone
``occ_top_<mode>.sdc``          constraints of func, shift and capture, standing alone; the
                                ECO revision's carry its hold uncertainty and transition; the
                                grade's are at its periods and add ``atspeed``
``eco_report.txt``              ECO revision only: cells added, resized and moved against
                                the base (``build/occ/eco/eco_report.txt``)
==============================  ==========================================================

The kit's extraction rules hold a single corner, so there is one SPEF. The
timing models are written without the ports' driving cells and loads,
which the chip supplies.

Make targets
------------

The Makefile builds every revision with its hand-off views and runs its
checks. ``make ci`` is the test command, which CI runs through ``.ci/run``.
It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks on the base's RTL and on the grade's patched RTL
(``make grade-function``), and the handshake proof. It takes the base, the
135 MHz grade and the compact derivative through placement and checks the
equivalence of the three placed netlists with their RTL. It runs the early
sign-off on the base's placed layout, the floorplan check with its
self-tests, and the spare-cell census with its self-test on the
derivative's placed database. The floorplan check compares the grade's
macro places with the base's, and its self-tests refuse each level under
the other's outline and utilization and a south pin under a hit-map bank.
Last, it runs the sign-off's function checks on the metal revision's
patched design (``make a1-function``) and its patched bench on the released
RTL, which must fail on exactly the pixels that the new class rule changes
(``make a1-bench-released``). For the UHD level it runs the function
checks on the patched design (``make uhd-function``), the hit-word fetch
proof (``make uhd-formal-fetch``), the flow through placement, the
equivalence of the placed netlist, the early sign-off, and the floorplan
check with its outline self-test.

``make signoff`` rebuilds the base to GDS with the power feed points,
hand-off views and reports. It then builds the ECO revision from it (``make
eco``), the grade from its own synthesis (``make grade-final``), the
derivative from its own (``make compact-final compact-closing``) and the
metal revision from the derivative (``make signoff-a1``, with the patched
RTL's synthesis, ``make metal-eco`` and the ECO report). It runs the five
whole sign-offs (signoff/occ.toml, signoff/occ_eco.toml,
signoff/occ_135.toml, signoff/occ_compact.toml and
signoff/occ_compact_a1.toml) and the project's own checks on each. Last it
builds the UHD level from its patched copy (``make signoff-uhd``, with its
closing ECO ``make uhd-closing``) and runs its whole sign-off
(signoff/occ_uhd.toml) and own checks. A release runs it as ``make
signoff SIGNOFF_FLAGS=--release``.

``make grade-TARGET``, ``make compact-TARGET``, ``make a1-TARGET`` and
``make uhd-TARGET`` make any target for the grade in ``build/occ_135``, for
the derivative in ``build/occ_compact``, for the metal revision in
``build/occ_compact_a1`` and for the UHD level in ``build/occ_uhd``. The
other targets:

==============================  ==================================================================
target                          what it does
==============================  ==================================================================
``signoff-eco``                 the ECO revision's build, whole sign-off and own checks
``signoff-grade``               the grade's build, whole sign-off and own checks
``signoff-compact``             the derivative's build with its closing ECO, whole sign-off and
                                own checks
``signoff-a1``                  the metal revision's build, whole sign-off and own checks
``handoff``                     the base's hand-off views (section Hand-off views)
``reports``                     the reports of a routed block
``model-check``                 each timing model against flat timing, within 5 ps
``checksums``                   each revision's final DEF and GDS checksums, the GDS's without
                                its date stamps
``eco``                         the ECO revision from the base's routed layout
``eco-report``                  the ECO's cells against the base
``trial``, ``grade-census``     the endpoints near their limits, counted by kind
``region-census``               a layout's cell area by unit and region and its wires across each
                                region
``grade-rtl``                   the grade's patched RTL copy
``grade-bench``                 the locked testbench on the grade's patched RTL
``grade-enable-census``         the grade's load enables and SRAM accesses in the workload
``grade-power-breakdown``       a sign-off's power by group, unit, clock level and register group
``grade-gate-enables``          every clock gate's enable slack at both corners
``compact-closing``             the derivative's closing ECO on its own sign-off parasitics
``compact-spare-census``        the derivative's spare clusters on its closed layout
``a1-rtl``                      the metal revision's patched copies of the RTL, testbench and
                                model
``a1-cases``                    the metal revision's directed case and expected outputs
``a1-bench``                    the metal revision's patched bench
``metal-eco``                   the metal revision's ECO stage on the derivative's routed database
``a1-spare-census``             the metal revision's spare clusters with its used spares
``a1-tap-bounds``               each tapped driver's room for added wire
``a1-eco-report``               the metal revision's report against the derivative
``a1-picture``                  the change's picture
``layer-compare``               two GDS files compared layer by layer
``estimate-gap``                the router's estimate against extraction on the derivative
                                (run 25)
``signoff-uhd``                 the UHD level's build, whole sign-off and own checks
``uhd-rtl``                     the UHD level's patched copies of the RTL, testbench and model
``uhd-cases``                   the UHD level's expected case outputs and its ``uhd_rows`` case
``uhd-bench``                   the UHD level's patched bench
``uhd-function``                the sign-off's function checks on the UHD level's patched design
``uhd-formal-fetch``            the proof that the surviving hit-word fetch mutant equals the RTL
``uhd-arrangements``            the UHD level's three macro arrangements placed, with their trial
                                route, placed timing, region census and timing after the tree
``uhd-base-pins``               the base's routed DEF without macros, the UHD level's frozen start
``uhd-closing``                 the UHD level's closing ECO on its own sign-off parasitics
``uhd-formal-idle``             the proof that mutant 109 equals the RTL in every reachable state
``signoff-uhd-b0``              stepping B0's ECO, whole sign-off, ECO report and own checks
``b0-rtl``                      stepping B0's patched copies of the RTL, testbench and model
``b0-bench``, ``b0-function``   stepping B0's patched bench, and the sign-off's function checks
``b0-bench-released``           stepping B0's bench on the UHD level's RTL, which must fail on the
                                new registers alone
``uhd-b0-clock-slots``          the free load slots of every clock net of the UHD level's layout
``uhd-b0-change``               the netlist change that the ECO applies (build/occ_uhd_b0/change)
``uhd-b0-eco``                  stepping B0's ECO stage on the UHD level's closing layout, then
                                its closing ECO on its own sign-off parasitics
``uhd-b0-eco-report``           cells added, removed, resized and moved against the UHD level,
                                the stage's lines and the scan chains before and after
``uhd-b0-level-TARGET``         any target of the Makefile for stepping B0, such as
                                ``uhd-b0-level-handoff``
==============================  ==================================================================
