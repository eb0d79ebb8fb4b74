Run 13: the 135 MHz grade, built and signed off
===============================================

The grade was built from synthesis to GDS three times in one day, each
time from the same RTL and floorplan with the settings of run 12's plan
(flow/config_135.mk, ``make grade-final``), and judged by the sign-off
command at its own parasitics. Timing closed at the first build. The
second and third mended the SRAM lead and one long enable net, and the
third was signed off whole (``make signoff-grade SIGNOFF_FLAGS=--record``,
layout scripts of commit 58f1b4e).

The three builds
----------------

- Build 1 (commit b4fc954 without the trim): synthesis against 7.407 ns at
  high effort, setup repair with 0.15 ns in hand, transitions to 10% under
  the limit, tree skew bound 0.1 ns. ``signoff run --only
  slack,electrical,clocks``: setup +0.447 ns, hold +0.068 ns, skew
  0.104 ns, worst transition 0.740 ns. The clock tree report put the SRAM
  lead at 0.917 ns at the slow corner, over 0.9 ns: the register tree came
  out about 0.04 ns later than the base's.
- Build 2 (commit b4fc954): the branch's trim buffer ``sg13g2_buf_1``
  instead of ``sg13g2_buf_4``, chosen by swapping the cell in build 1's
  routed database and timing it with build 1's parasitics (buf_2 0.911,
  buf_1 0.851, dlygate4sd1_1 0.737 ns at the slow corner; buf_1 0.357 ns
  at the fast one). Whole sign-off: ``SIGNOFF PASS occ_135``, setup
  +0.380 ns, hold +0.069 ns, lead 0.842 / 0.353 ns. The worst transition
  was 0.793 ns at ``sram_clock_gate1/GATE``, which keeps no useful margin
  under 0.8 ns. That net is the backward clock gate's enable, which also
  feeds both gate copies at the hit-map banks, 1,100 um apart. The
  router's estimate after global routing read it at 0.15 pF and 0.50 ns,
  the sign-off extraction at 0.23 pF and 0.79 ns, so no repair margin
  would have reached it. The scan chain trace also failed on build 2
  (below).
- Build 3 (commit 58f1b4e): an ``sg13g2_buf_8`` beside each gate-copy
  enable's driver takes the long wire. Whole sign-off: ``SIGNOFF PASS
  occ_135: 31 passed``, worst transition 0.691 ns.

====================  ========  ========  ========
figure                build 1   build 2   build 3
====================  ========  ========  ========
setup (ns)            +0.447    +0.380    +0.417
hold, fast (ns)       +0.068    +0.069    +0.064
worst transition      0.740     0.793     0.691
register skew (ns)    0.104     0.099     0.108
SRAM lead, slow       0.917     0.842     0.849
SRAM lead, fast       0.383     0.353     0.356
hold buffers          160       244       242
====================  ========  ========  ========

Hold buffers are those the tree stage's repair inserted. The lead nearer
0.85 ns gives the SRAM inputs less hold time at the fast corner, which
took about 80 more buffers.

Before and after
----------------

The endpoint census at the slow corner with each layout's sign-off
parasitics and the grade's constraints (``make trial``, ``make
grade-census``), endpoints under each bound:

=======================  ==================  ==================  ==================
kind                     base, under +0.6    grade, under +0.6   grade, under +1.0
=======================  ==================  ==================  ==================
SRAM read                98 (+0.505)         129 (+0.442)        384
checker                  38 (-0.317)         1 (+0.417)          35
upconverter              69 (-0.185)         0                   20 (+0.613)
projector and merge      1 (+0.398)          0                   0
classifier               1 (+0.222)          0                   0
ports                    221 (+0.091)        0                   316 (+0.608)
total                    428                 130                 755
=======================  ==================  ==================  ==================

::

  0.417  u_fwd_checker.u_upconv.u3_vec[26] -> u_fwd_checker.round_take[1]
  0.442  u_bwd_hitmap.u_bank1.u_macro/A_DOUT[27] -> u_bwd_hitmap.u_bank1.rd_q[27]
  0.608  fwd_valid -> u_fwd_writer.in_ready
  0.613  u_fwd_checker.u_upconv.u2_vertical_weight[1] -> u_fwd_checker.u_upconv.u3_vec[8]

The SRAM reads lost 0.06 ns with the lead, as the plan expected, and are
now the most numerous near-critical paths. Synthesis against the period
removed the checker's failing paths at once: after placement the worst
path was a port path (``occ_ready`` to the output register, -0.26 ns
before repair, ideal clocks), and after the tree and repair the router's
estimate read +0.42 ns at global route.

Sign-off
--------

::

  PASS  electrical   37 of 37 items passed
  PASS  slack        84 of 84 items passed
  PASS  clocks       32 of 32 items passed
  PASS  frozen       4 of 4 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 416 of 21316 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  figures: power_mw=71.725 period_ns=7.407 setup_slack_ns=0.41719 hold_slack_ns=0.064224
  SIGNOFF PASS occ_135: 31 passed; not applicable: levels, faults, record

The sign-off's RTL check leaves 416 compare points in the backward
checker's upconverter to random simulation. The equivalence checker
proves the grade's placed netlist equal to the RTL in full (``make
grade-equiv-layout``, in CI: no difference found).

The project's own checks on the grade, all passing:

- floorplan and scan targets on the placed and the routed DEF, with the
  macro places against the base's routed DEF (8 macros at the base's
  origins and orientations);
- scan shift through all eight chains (``scan-shift``);
- four-state reset check on the synthesized and routed netlists (0
  unknown);
- hold buffers 0.47% of cell area (438 cells, 3,698 um2);
- ``scan_en`` 0.411 ns and ``test_mode`` 0.045 ns at the slow corner,
  against 0.8 ns;
- clock tree report: 11 levels, registers 1.956 to 2.067 ns at the slow
  corner and 0.808 to 0.884 ns at the fast one, SRAM lead 0.849 and
  0.356 ns, clock power 16.9 mW at the typical corner;
- hand-off model check at each corner: 204 ports within 5.2 ps of flat
  timing.

One own check needed mending on the way, not the layout. The
scan chain trace of build 2 stopped at ``u_bwd_hitmap.u_bank1.rd_q[0]``,
whose output the repair had split with a pair of inverters. The trace
followed buffers only. It now follows inverters and counts them, and an
odd count fails, which a copy with one inverter ahead of a scan input
shows (``make scan-shift-selftest``). The simulation of the shift had not
run, since it needs the trace.

Congestion
----------

Global routing left 17 edges over their adjusted capacity by 20 tracks,
all with free real tracks (run 09: 37 edges), at the inner ends of the
field banks along the centre band, as in the base. Detailed routing ended
with 0 violations. Picture: r13_grade_congestion.png, and the layout:
r13_grade_layout.png.

Not done
--------

- The kit's extra DRC rules are left out of the whole run, as for the
  other revisions. They are run on this GDS separately (run 14).
- Static drop is 0.219%, more than twice the base's 0.091% for 22% more
  power, and above the plan's estimate of 0.11%. It stays far inside 3%;
  the cause was not looked into.
