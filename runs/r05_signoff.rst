Run 05: whole sign-off of the base revision
===========================================

``make signoff`` on commit 5d4d155 rebuilt nothing (the layout of the flow
commit f0848d4 was current) and ran the whole sign-off and the project's own
checks. The sign-off command failed only its record check, for want of
runs/signoff.csv; it was run again whole with ``--record`` on the same
layout:

::

  PASS  slack        63 of 63 items passed, 351 s
  PASS  electrical   28 of 28 items passed, 338 s
  PASS  grid         7 of 7 items passed, 307 s
  PASS  ir           2 of 2 items passed, 1195 s
  PASS  lvs          11 of 11 items passed, 1703 s
  PASS  drc          3 of 3 items passed, 1792 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout::

  check_floorplan: 14 passed, 0 failed
  scan shift: chain 6, 849 flops on clk: 913 bits after exactly 849 cycles
  scan-shift: PASS build/occ/final.v
  xprop: 2049 clk cycles checked, 12 register reads, 0 unknown, 0 wrong
  hold share: PASS 0.51% (limit 8%)

=====================================  =========  ==========================
figure                                 run 04     run 05
=====================================  =========  ==========================
setup slack, function, slow corner     +1.313 ns  +1.099 ns
hold slack, function, fast corner      +0.015 ns  +0.084 ns
hold slack, shift and capture, fast    -0.020 ns  +0.084 ns
clock skew at registers                0.204 ns   0.185 ns
clock latency                          2.75 ns    3.42 ns
hold buffers, share of cell area       0.38%      0.51%
placed cells                           48,964     49,122
power (workload, typical corner)       60.95 mW   61.95 mW
static IR drop                         error      0.063% (0.754 mV)
=====================================  =========  ==========================

The fixes of run 04 (rows cut beside the keep-out, repairs with the scan
and test inputs free, the delay cell before the reset synchronizer, scan
input buffers) cleared its grid, ir, slack and electrical failures. The
more hold repair in test mode cost 100 hold cells and 0.2 ns of setup,
which is still ample.

What was not judged: the kit's extra DRC rules (left out of routine runs;
run 04 found no marker with them), and the IR drop from the chip's real
TopMetal2 crossings: the command fed every TopMetal1 strap, which is why
the drop is so small.
