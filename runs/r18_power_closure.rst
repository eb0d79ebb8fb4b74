Run 18: power attempt 3, the released grade of release 1.2
==========================================================

The third attempt kept run 17's gates and added three changes, each
from run 17's reports:

- Hit-map reads that the merge does not use are not issued (lever 3's SRAM
  part, reviewed as P11 to P13 in the design review before it was
  written). The merge takes a newer value than the read in 93.5% of the
  projector's reads (run 15), and each of those three cases is known in
  the issue cycle. The patch also adds an assertion that the merge takes
  the read register only for an issued read. On a copy that dropped every
  read behind a request in flight, whatever its address, it fired in the
  smoke, merge and workload runs; on the patch, all eleven runs passed
  with 1,250,856 cycles a frame pair, in Verilator (``make grade-bench``)
  and in the simulator with four states.
- The drivers of nets over 250 um keep their size through power
  recovery (run 17's one net over the transition limit).
- Tree skew bound 0.10 ns and an ``sg13g2_dlygate4sd1_1`` as the SRAM
  branch's trim. To choose the bound, two trees were built to global
  route on this RTL, with the tree report's estimate of global-route
  wires:

  ==========  ========================  ===================  ===========================
  bound       register spread, slow     SRAM lead, slow      clock power, typical (tree
                                        (``buf_1`` trim)     report's estimate, at CTS)
  ==========  ========================  ===================  ===========================
  0.14 ns     2.174-2.364 ns (0.190)    1.150 ns             11.4 mW
  0.10 ns     1.998-2.147 ns (0.149)    0.908 ns             13.4 mW
  ==========  ========================  ===================  ===========================

  At 0.14 ns the spread was already near the 0.2 ns aim before routing,
  and run 17 ended at 0.211 ns, so the bound went back to 0.10 ns for
  about 2 mW. The gates add two or three levels to the register tree
  (13 against 11), which the SRAM branch doesn't have, and the delay
  cell, 0.11 ns slower than ``buf_1`` at the slow corner, took the lead
  from 0.908 to 0.798 ns at global route.

It was built from commit 4e413e4 (``make grade-final``, 3 minutes from
synthesis) and signed off whole with ``make signoff-grade`` (28 minutes):
``SIGNOFF FAIL occ_135`` with 31 checks passed and only the record
failing, because runs/signoff.csv still held run 13's figures. They were
renewed from this run (commit 187ac9e), and the release run (run 19)
gave ``SIGNOFF PASS occ_135`` on a rebuild with the same DEF and GDS
checksums. The project's own checks all
passed: floorplan and macro places against the base's routed DEF, scan
chains and the scan enable tree, scan shift through all eight chains,
the four-state reset check on the synthesized and routed netlists,
hold-buffer share 0.57%, ``scan_en`` and ``test_mode`` transitions,
the clock tree report and the model check at 5 ps.

Power
-----

===================  ======  ======  ======  ======
group (typical, mW)  run 13  run 16  run 17  run 18
===================  ======  ======  ======  ======
clock network        17.01   14.26   11.04   13.54
registers            32.12   32.02   22.45   22.47
logic                3.80    3.79    3.51    3.49
macros               18.79   18.79   18.79   14.89
total                71.72   68.86   55.79   54.40
===================  ======  ======  ======  ======

The hit-map banks' port A is now enabled in 5.3 to 5.4% of cycles (it
was 45%), and a bank draws 1.10 mW (2.07 mW), so the macros gave
3.90 mW, as estimated. The clock network is 2.5 mW over run 17's, the
price of the tighter bound. Against run 13 the levers measured:

=============================  ==========  ==========================
lever                          estimated   measured
=============================  ==========  ==========================
1. tree skew bound             0.6 mW      2.75 mW at 0.14 ns (run 16);
                                           bound returned to 0.10 ns
2. power recovery              0.3 mW      none that shows (run 16)
3. clock gates                 9.1 mW      13.1 mW (run 17 against 16)
3. hit-map reads not issued    3.9 mW      3.90 mW
all, as released               --          17.32 mW (71.72 to 54.40)
=============================  ==========  ==========================

The clock tree has 13 levels; 704 ``buf_8``, 275 ``buf_4`` and 127
``buf_16`` draw 6.95, 3.24 and 2.80 mW (``make grade-power-breakdown``,
build/occ_135/power_breakdown.txt). 35,699 of the 37,148 timed logic
cells still have over 1 ns of setup slack.

Timing and clock tree
---------------------

==============================  ================  ================
figure                          run 13            run 18
==============================  ================  ================
setup, func and atspeed, slow   +0.417 ns         +0.444 ns
setup, shift and capture, slow  +25.8 ns          +25.3 ns
hold, every mode, fast          +0.064 ns         +0.055 ns
hold, every mode, slow          +0.247 ns         +0.271 ns
worst transition                0.691 ns          0.789 ns
``scan_en``, ``test_mode``      0.411, 0.045 ns   0.613, 0.047 ns
register skew (sign-off)        0.108 ns          0.154 ns
``clk`` latency, mean, slow     1.88 ns           1.96 ns
SRAM lead, slow / fast          0.849 / 0.356 ns  0.841 / 0.347 ns
static drop                     0.219% (2.63 mV)  0.091% (1.09 mV)
cells after synthesis (logic)   39,386 (37,618)   35,719 (34,398)
placed standard-cell area       788,990 um2       769,997 um2
hold buffers                    0.47%             0.57%
==============================  ================  ================

Setup kept +0.444 ns, over the floor of +0.20 ns stated before the
first attempt, so the recovery setting stands. The worst transition,
0.789 ns at ``remap15174/B``, is 11 ps under the limit.

Each clock gate's enable was read at both corners with the sign-off
parasitics (``make grade-gate-enables``). At the slow corner the worst
setup is +0.960 ns, on the backward writer's word gate, whose enable
starts at the ``bwd_valid`` port; the upconverters' ``transfer`` gates
keep +1.15 to +1.80 ns, and the worst hold is +1.066 ns. At the fast
corner the worst setup is +2.340 ns and the worst hold +0.382 ns (the
status sender's gate). The gate's clock arrives 0.80 ns before the
registers' at the slow corner:

::

  Startpoint: bwd_valid (input port clocked by clk)
  Endpoint: u_bwd_writer.u_cg_word.u_cell
                            2.090    2.090   clock network delay (propagated)
                            3.500    5.590 ^ input external delay
     5    0.066    0.345    0.381    6.380 v load_slew9972/X (sg13g2_buf_1)
     5    0.024    0.352    0.439    6.820 ^ _31399_/Y (sg13g2_nor2b_1)
     1    0.050    0.322    0.432    7.251 ^ rebuffer12568/X (sg13g2_buf_1)
                                     7.259   data arrival time
                            1.293    8.700   clock network delay (propagated)
                           -0.221    8.219   library setup time
                                     0.960   slack (MET)

The static drop fell to 1.09 mV. The worst spot is on the same kind of
rail end at the east macro edge as run 15's (x = 1400 um, y = 1225 um),
now with a leaf ``buf_4`` (12 uW) on it rather than a level-3
``buf_16``; the rail ends themselves are unchanged. The worst
``scan_en`` transition, 0.613 ns, is on the enable of the hit-map banks'
gate copies beside their pins.

.. image:: r18_grade_layout.png
   :width: 480
   :alt: routed layout of the grade

runs/r18_grade_congestion.png marks the 23 global-route edges over the
adjusted capacity (all with free tracks; the detailed route has none).
