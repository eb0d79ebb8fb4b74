Run 22: the compact derivative closed
=====================================

Run 21's layout met timing, routing and the electrical checks, and
missed the SRAM lead. Closing it, and then the transition limit on the
layouts that followed, took the steps below. Each layout was built in a
folder of its own, judged with ``signoff run --only slack,electrical,clocks``
and the clock tree report on its parasitics, and only the last was signed
off whole.

SRAM lead
---------

A cell between the clock port and the register tree's roots delays the
registers and leaves the tree and the SRAM branch as built
(``REGISTER_CLOCK_DELAY``, flow/post_cts.tcl). Beside the port it drove the
wire up to the tree's root and added 0.58 ns, so it stands beside the
root. At the tree stage (estimated wires):

==========================  ==============  ==============
cell                        lead, slow      lead, fast
==========================  ==============  ==============
none (run 21)               0.565 ns        0.239 ns
``sg13g2_dlygate4sd2_1``    0.981 ns        0.415 ns
``sg13g2_dlygate4sd1_1``    0.895 ns        0.373 ns
``sg13g2_buf_1``            0.781 ns        0.328 ns
==========================  ==============  ==============

Routing added about 0.05 ns in run 21, so ``sg13g2_buf_1`` was taken.

Transitions
-----------

The first whole sign-off of the derivative (commit d1677de's settings
with ``sg13g2_buf_1``) failed the transition limit at the slow corner on
three nets, all inside 0.8 ns by the router's estimate:

============================================  ==========  ==========
net                                           extracted   estimate
============================================  ==========  ==========
``nand3_1`` driving 228 um to a flip-flop     0.861 ns    under 0.72
the hit-map gate copies' enable (2 pins)      0.842 ns    under 0.72
a repair buffer's input                       0.811 ns    under 0.72
============================================  ==========  ==========

Every other check passed. What was tried, in order:

- A transition margin of 25% from placement on, and a ``buf_8`` on the
  gate copies' enable beside its driver: the electrical check passed, but
  the tree builder then built 12 levels, which took the routed lead to
  1.056 / 0.423 ns and the register skew to 0.235 ns (whole sign-off, all
  else passing). Rejected.
- The margin back to 10% up to the tree, and 25% once more on the global
  routes, after the tree (``GRT_SLEW_MARGIN``): lead 0.829 / 0.341 ns,
  skew 0.166 ns, but the gate copies' enable read 0.911 ns. With a tree
  skew bound of 0.10 ns instead of 0.15 the checks passed, but the lead
  was 0.953 ns. Rejected.
- A buffer beside each gate copy, leaving the long wire to the enable's
  own net: 1.02 ns there, where the router's estimate read 0.50 ns, so
  the repair saw nothing to mend.
- A longest wire of 400 um for the repair on the global routes: 1,910
  buffers in 1,368 nets, setup -2.37 ns and 19 SRAM input pins over
  their limit. Rejected.
- A buffer beside each gate copy and a repeater every 300 um back along
  its path (14 buffers, ``SRAM_GATE_ENABLE_STEP``): the enables were
  mended, and other nets came up instead, worst an ``o21ai_1`` on 187 um
  at 0.867 ns (0.572 ns by the estimate).

Extraction read some nets in the derivative's fuller rows up to 1.5 times
over the router's estimate, more than any margin before routing covers.
The routed layout therefore gets a closing ECO on its own sign-off
parasitics, with the ECO revision's script (``make compact-closing``):
``signoff run --only parasitics`` on the routed layout, then
flow/eco.tcl with transitions mended within 5% of the limit, hold with
0.02 ns in hand, and setup kept 0.1 ns. It resized one ``nor2_1`` (0.809
ns) to ``nor2_2``, added three buffers, added no delay cell, and routed 9
nets again (commit 169dead).

Closure
-------

``make signoff-compact`` on commit dce5523 (the settings of commit
169dead): ``SIGNOFF FAIL occ_compact`` with 31 checks passed, the die area
goal met, and only the record failing, since runs/signoff.csv had no row
for the level yet. The rows were taken from this run (commit 3d32953).
Every own check passed: the floorplan check on the placed and routed
layouts (outline, 68% starting utilization, keep-out, pin edges, macros,
6,318 scan flops in eight chains, the scan enable tree), scan shift
through all eight chains (856 or 857 flops on ``clk``, 325 on ``hclk``),
the four-state reset check on the synthesized and closed netlists,
hold-buffer share 0.53%, ``scan_en`` and ``test_mode`` transitions (0.670
and 0.047 ns), the clock tree report, the model check (2.2 ps worst) and
the spare-cell census (56 clusters, worst distance 212.76 um, 896 tied
inputs on 112 tie nets, every spare flop in a chain and on a leaf of the
register tree with at most 8 sinks).

=====================================  =======================  =======================
figure (slow corner unless named)      ECO revision, run 10     derivative, run 22
=====================================  =======================  =======================
die                                    3,508,478 um2            2,805,951 um2 (80.0%)
starting utilization                   53.99%                   67.95%
setup, function                        +1.010 ns                +1.034 ns
setup, shift and capture               +26.1 ns                 +25.3 ns
hold, fast / slow (60 ps)              +0.060 / +0.210 ns       +0.075 / +0.157 ns
worst transition (0.8 ns)              0.771 ns                 0.687 ns
``scan_en``, ``test_mode``             0.722, 0.044 ns          0.670, 0.047 ns
register skew                          0.212 ns                 0.170 ns
``clk`` latency, slow / fast           1.86 / 0.76 ns           1.81 / 0.76 ns
SRAM lead, slow / fast                 0.88 / 0.34 ns           0.83 / 0.34 ns
hold buffers, share of cell area       0.29%                    0.53%
workload power, typical                58.8 mW                  59.6 mW
clock power, typical                   12.0 mW                  12.1 mW
static drop, VDD                       0.091% (1.10 mV)         0.045% (0.54 mV)
decap, typical                         2.44 nF                  1.13 nF
placed standard-cell area              785,261 um2              814,459 um2
spare cells                            none                     56 clusters, 9,754 um2
wire length                            2.96 m                   3.08 m
=====================================  =======================  =======================

The worst transition is the project's report on the hand-off SPEF; the
sign-off's tightest pin is an SRAM address at 0.556 of 0.595 ns. Power is
0.8 mW over the ECO revision's, with 27.67 mW in registers, 16.01 mW in
the SRAMs, 12.10 mW in the clock network and 3.83 mW in logic; the
difference was not split further. The static drop halves with the denser
TopMetal1 pairs and the rail ends fed from both sides. Decap falls to
34,086 cells (29,721 ``decap_8`` and 4,365 ``decap_4``; 1.08 nF slow,
1.18 nF fast), since the rows have fewer free sites.

By region the closed layout fills the band to 0.59, the field corridors to
0.63 and 0.61, the channels to 0.47 and 0.45 and the hit-map corridors to
0.51 and 0.57 (``make compact-region-census``). The north channel's
Metal5 runs at 70% of its tracks at its busiest cut, above run 20's 56%
estimate, and the north field corridor's Metal4 at 63%.

Pictures: r22_compact_layout.png (the routed layout before the closing
ECO, which changed four cells and nine nets) and
r22_compact_congestion.png (the global route's markers over it: 361
edges at or over their adjusted capacity, none out of tracks).
