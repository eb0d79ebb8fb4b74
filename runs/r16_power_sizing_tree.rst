Run 16: power attempt 1, tree skew bound and power recovery
===========================================================

The first attempt took levers 1 and 2 of run 15 on the released RTL:
a tree skew bound of 0.14 ns in place of 0.10 ns, and the router's power
recovery on every path with positive slack after the global-route
repairs, followed by transition repair at the 10% margin and setup and
hold repair at their margins (flow/post_global_route.tcl). It was built
with commit 5ba4fad's flow and the released RTL
(``make GRADE_DIR=build/occ_135_a1 GRADE_RTL_FILES="rtl/..." grade-final``)
and judged by the sign-off's slack, electrical, clocks, power and IR
checks (``signoff run signoff/occ_135.toml -D grade=build/occ_135_a1
--only slack,electrical,clocks,power,ir``), which passed. The checks of
the RTL were left out, because the grade's design file names the gated
RTL of run 17.

The flow's own recovery step (``RECOVER_POWER``) stopped at its power
report, which names no corner when several are loaded, so the hook runs
the recovery itself.

Recovery resized 1,624 cells (1,235 down), removed 735 buffers and
inserted 315; the transition repair after it added 272 buffers, and the
setup repair upsized 823 cells to mend 4 endpoints under the margin.

==================  ==================  ==================
figure              run 13              run 16
==================  ==================  ==================
power, typical      71.72 mW            68.86 mW
clock network       17.01 mW            14.26 mW
registers           32.12 mW            32.02 mW
logic               3.80 mW             3.79 mW
macros              18.79 mW            18.79 mW
setup, slow (func)  +0.417 ns           +0.364 ns
hold, fast / slow   +0.064 / +0.247 ns  +0.068 / +0.299 ns
register skew       0.108 ns            0.142 ns
worst transition    0.691 ns            0.798 ns
static drop         0.219%              0.089%
==================  ==================  ==================

The tree gave 2.75 mW, well over the 0.6 mW estimated, since the bound
shrank the upper levels' ``buf_16`` and the leaf buffers alike. Recovery
gave nothing that shows: what it took from the logic, the repairs after
it spent again. Setup kept +0.364 ns, over the floor of +0.20 ns, so the
setting stands. The worst transition came within 2 ps of its limit.

68.86 mW misses the goal by 4.4 mW, as run 15 expected of these two
levers alone.
