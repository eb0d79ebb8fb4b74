Run 17: power attempt 2, clock gates
====================================

The second attempt added lever 3's clock gates to run 16's flow: the
patch to a copy of the released RTL (patches/, reviewed as P7 to P10 in
the design review before it was written) puts 21 ``clock_gate``
instances, test enable ``scan_en``, ahead of 1,921 flops whose enables
are true in 5.2% of cycles or fewer (run 15). It was built from commit
edbbebe (``make grade-final``, 7 minutes) and signed off whole with
``make signoff-grade`` (31 minutes). The locked testbench passed on the
gated RTL in every run (``make grade-bench``), with the same 1,250,856
cycles a frame pair, and the sign-off's function checks passed on it
(``make grade-function``).

Synthesis gave 35,605 cells (34,217 logic), 3,781 fewer than run 13, as
the hold multiplexers and the 288-load enable trees went.

``SIGNOFF FAIL occ_135``: 30 checks passed, electrical and record
failed. The record failed because runs/signoff.csv held run 13's figures.
The electrical check found one net over the limit in every mode:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst _58712_/A2 0.8872 ns (at most 0.8),
       rebuffer12241/Y 0.8855 ns (at most 0.8)

``rebuffer12241`` drives a 507 um net along one row to ``_58712_``. The
tree stage left it an ``inv_2``, and power recovery made it an ``inv_1``.
The transition repair after recovery, at a 10% margin on the global
route's estimate, read that net at about 0.72 ns, so no margin short of
25% would have covered it. Fix (commit 6fde733): the drivers of nets over
250 um (3,447 cells) keep their size through the recovery.

Two figures of the clock tree fell outside what the plan asks. The
register skew came out at 0.211 ns with a bound of 0.14 ns (run 16 had
0.142 ns without the gates), and the SRAM lead was over 0.9 ns: the tree
report of the same settings on run 18's RTL, whose gates are the same,
put it at 1.15 ns at global route. The gates add two or three levels to the register tree,
while the SRAM branch kept its length.

================  ===========  =========  ===========
figure            run 13       run 16     run 17
================  ===========  =========  ===========
power, typical    71.72 mW     68.86 mW   55.79 mW
clock network     17.01 mW     14.26 mW   11.04 mW
registers         32.12 mW     32.02 mW   22.45 mW
logic             3.80 mW      3.79 mW    3.51 mW
macros            18.79 mW     18.79 mW   18.79 mW
setup, slow       +0.417 ns    +0.364 ns  +0.482 ns
hold, fast        +0.064 ns    +0.068 ns  +0.065 ns
hold, slow        +0.247 ns    +0.299 ns  +0.282 ns
register skew     0.108 ns     0.142 ns   0.211 ns
worst transition  0.691 ns     0.798 ns   0.887 ns
static drop       0.219%       0.089%     0.062%
placed cell area  788,990 um2  --         752,394 um2
================  ===========  =========  ===========

The gates gave 9.6 mW in the registers and 3.2 mW in the clock network,
13.1 mW against run 16, where run 15 estimated 9.1 mW for the flops
alone. The goal of 64.5 mW was met by 8.7 mW, but the transition, the
skew and the lead were not.
