Run 10: ECO revision on run 09's base, signed off
==================================================

``make signoff-eco SIGNOFF_FLAGS=--record`` on commit bd61ed2 ran the ECO
stage (flow/eco.tcl) on run 09's routed database with its sign-off
parasitics, wrote the ECO report, the revision's hand-off views and
reports, ran the whole sign-off of level ``occ_eco`` and the project's own
checks on the revision. The stage took about two minutes on 8 threads.

Before the ECO
--------------

With the revision's constraints and the base's sign-off parasitics, the
base has six nets over 0.8 ns at the slow corner, worst 1.164 ns (the
inverter ``_34038_``, an ``sg13g2_inv_1`` with five loads up to 700 um
away, the same net as in the trial on run 06), and none at the typical or
fast corner. No net of the ``scan_en`` or ``test_mode`` trees is over
(0.722 ns worst). Hold with 60 ps of uncertainty keeps +0.058 ns at the
fast corner in every mode, so no endpoint falls under 60 ps, where run 06's
base had 37. Run 09's base was repaired for hold with the kit's Liberty
(revision 0.1.4) at every step, and run 06's with the platform's copy.

The ECO
-------

::

  ECO fill: 47440 fill cells removed, decap 71048 before and 71048 after
  ECO transition: 6 drivers resized, 10 buffers added, 0 nets left within the margin
  ECO hold pass 1: 0 endpoints under 0.02 ns
  ECO decap: 13 decap cells give way to new and resized cells
  ECO routing: 32 nets changed, 12 of them had wires
  ECO fill: decap 71035 at the end

``make eco-report`` compares the two databases:

=====================  =====  =======  ========
kind                   added  resized  area um2
=====================  =====  =======  ========
transition             10     6        83.5
hold                   0      0        0.0
clock buffer resize    0      0        0.0
=====================  =====  =======  ========

No cell was removed and the 1,053 clock cells are unchanged. Four of the
resized drivers moved, 4 of the base's 48,579 cells and macros (0.008%,
against the budget of 2%, or 971). The decap count fell from 71,048 to
71,035. The report is seen to fail on a copy with one macro moved
(``make eco-report-selftest``).

Sign-off
--------

::

  PASS  electrical   28 of 28 items passed, 244 s
  PASS  slack        63 of 63 items passed, 265 s
  PASS  frozen       6 of 6 items passed, 569 s
  PASS  lvs          11 of 11 items passed, 1597 s
  PASS  drc          3 of 3 items passed, 1765 s
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed with no ``except`` entry, since no clock buffer was
resized: cells_added 10, cells_resized 6, cells_moved 4, cells_removed 0,
nets_rerouted 37. The project's own checks passed on the revision: the
floorplan check on the routed design (14 of 14), the scan shift through all
eight chains, the four-state reset check, the hold-buffer share (0.29%),
the scan enable and test mode transitions against 0.8 ns, and the clock
tree report, which reads the SRAM lead unchanged.

=========================================  =================  =================
figure                                     base, run 09       ECO, run 10
=========================================  =================  =================
hold uncertainty, transition limit         0.04 ns, 1.2 ns    0.06 ns, 0.8 ns
setup, function, slow                      +0.972 ns          +1.010 ns
setup, shift and capture, slow             +26.13 ns          +26.13 ns
hold, every mode, fast                     +0.079 ns          +0.060 ns
hold, function, typical / slow             +0.138 / +0.228    +0.120 / +0.210
worst transition, slow                     1.165 ns           0.771 ns
``scan_en`` worst transition, slow         0.722 ns           0.722 ns
SRAM lead, slow / fast (clock report)      0.88 / 0.34 ns     0.88 / 0.34 ns
register latency, skew                     1.86, 0.212 ns     1.86, 0.212 ns
hold buffers                               0.29%              0.29%
power (typical, workload)                  58.84 mW           58.85 mW
static IR drop, worst rail                 0.091%             0.091%
DRC, LVS                                   0, clean           0, clean
=========================================  =================  =================

Setup rose by 0.04 ns; the worst path was not traced to the ECO's cells.
The hold figures fall by the 20 ps of extra uncertainty.
