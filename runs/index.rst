Runs
====

One row for each run that decided something. Setup slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.26 ns uncertainty, from the
flow's placement report (``estimate_parasitics -placement``). Hold is not
judged before the clock tree. Overflow is the trial global route's, in
tracks. Cell area is the placed standard cells, without macros.

===  ==========  ========  =============  =========  ========  =========  ========  ===  ==========
run  date        commit    stage reached  WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC  area (um2)
===  ==========  ========  =============  =========  ========  =========  ========  ===  ==========
01   2026-12-20  1c2fb9c   synthesis      (est.)     (est.)    --         --        --   617,131
02   2026-12-20  1c2fb9c   placement      +0.241     0.000     --         56        --   760,629
03   2026-12-20  1c2fb9c   bench          --         --        --         --        --   --
04   2026-12-20  6f02e12+  GDS, sign-off  +1.313     0.000     +0.015     0         0    799,738
05   2026-12-20  5d4d155   GDS, sign-off  +1.099     0.000     +0.084     0         0    795,088
06   2026-12-20  08cafef   GDS, sign-off  +1.099     0.000     +0.084     0         0    795,088
07   2026-12-20  bd61ed2   ECO trial      +0.783     0.000     +0.032     0         --   --
08   2026-12-20  9098bf2   GDS, sign-off  +1.084     0.000     +0.080     0         0    784,666
09   2026-12-21  8113a8a   GDS, sign-off  +0.972     0.000     +0.079     0         0    785,178
10   2026-12-21  bd61ed2   ECO, sign-off  +1.010     0.000     +0.060     0         0    785,261
11   2026-12-21  f9ec5af   release, both  as 09, 10  0.000     as 09, 10  0         0    as 09, 10
12   2026-12-21  3f8665a   trial, 7.407   -0.317     -0.975    --         --        --   --
13   2026-12-21  58f1b4e   135 sign-off   +0.417     0.000     +0.064     0         0    788,990
14   2026-12-21  efad51e   release, all   as 09-13   0.000     as 09-13   0         0    as 09-13
15   2026-12-21  3c62302   power          --         --        --         --        --   --
16   2026-12-21  5ba4fad   135 attempt 1  +0.364     0.000     +0.068     0         --   --
17   2026-12-21  edbbebe   135 attempt 2  +0.482     0.000     +0.065     0         0    752,394
18   2026-12-21  4e413e4   135 sign-off   +0.444     0.000     +0.055     0         0    769,997
19   2026-12-21  187ac9e   release 1.2    as 09-18   0.000     as 09-18   0         0    as 09-18
20   2026-12-21  0fead34   floorplan      --         --        --         --        --   --
21   2026-12-21  0fead34   compact, GDS   +0.827     0.000     +0.064     0         --   815,020
22   2026-12-21  dce5523   compact sign.  +1.034     0.000     +0.075     0         0    814,459
23   2026-12-21  f689a80   135 sign-off   +0.381     0.000     +0.056     0         0    767,342
24   2026-12-21  3d32953   release 1.3    as 09-23   0.000     as 09-23   0         0    as 09-23
25   2026-12-21  68a7b26   estimate gap   --         --        --         --        --   --
26   2026-12-21  31441c1   power split    --         --        --         --        --   --
27   2026-12-21  2efe1ff   metal sign.    +1.034     0.000     +0.075     0         0    814,459
28   2026-12-21  6d1cc51   release 1.4    as 09-27   0.000     as 09-27   0         0    as 09-27
29   2026-12-22  4308e83   UHD placement  -0.874     -14.928   --         6         --   1,083,730
30   2026-12-22  90b02ab   UHD sign-off   +0.627     0.000     +0.074     0         0    1,124,164
31   2026-12-22  bac28e5   UHD sign-off   +0.627     0.000     +0.074     0         0    1,124,164
32   2026-12-22  e223669   UHD sign-off   +0.627     0.000     +0.074     0         0    1,124,164
33   2026-12-22  856ade7   UHD placement  -0.211     -1.001    --         2         --   1,074,770
34   2026-12-22  856ade7   UHD sign-off   +0.723     0.000     +0.024     0         0    1,118,362
35   2026-12-22  c004f3f   UHD sign-off   +0.638     0.000     +0.065     0         0    1,120,840
36   2026-12-22  c80129a   UHD sign-off   +0.696     0.000     +0.052     0         0    1,118,080
37   2026-12-22  6229a2b   release 1.5    as 09-36   0.000     as 09-36   0         0    as 09-36
38   2026-12-22  808f2a5   UHD power      --         --        --         --        --   --
39   2026-12-22  561dae0   UHD sign-off   +0.879     0.000     +0.070     0         0    1,105,957
40   2026-12-22  db8f83e   release 1.6    as 09-39   0.000     as 09-39   0         0    as 09-39
41   2026-12-23  8ebfcec   B0 ECO, sign.  +0.726     0.000     +0.053     0         0    1,126,822
42   2026-12-23  0901ae4   rebuild, all   +0.476     0.000     +0.035     0         0    see r42
43   2026-12-24  b289e64   UHD, B0 sign.  +0.734     0.000     +0.021     0         0    1,112,117
===  ==========  ========  =============  =========  ========  =========  ========  ===  ==========

From run 04 on, WNS, TNS and hold are the sign-off command's, with
extracted parasitics (hold at the fast corner), overflow is detailed
routing's, and DRC is the kit's deck. Run 07 is an ECO trial on run 06's
base, judged by the project's own timing sessions at the sign-off
parasitics (hold with 0.06 ns of uncertainty). Run 10 is the ECO revision
of run 09's base, with its own limits. Run 12 times run 09's routed base at the 135
MHz grade's period, and run 13 is the grade (level ``occ_135``, 7.407 ns,
the production limits), built afresh and signed off. runs/signoff.csv
holds the main figures of runs 09 (``occ``), 10 (``occ_eco``) and 18
(``occ_135``, run 13's until run 18) for the sign-off command's record
check. Run 14 rebuilt and
signed off all three for release 1.1, with the figures of runs 09, 10 and
13.

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_row_budget.rst, r04_first_route.rst, r05_signoff.rst, r06_freeze.rst,
r07_eco_trial.rst, r08_clock_tree.rst, r09_base_closure.rst,
r10_eco_revision.rst, r11_release.rst, r12_grade_trial.rst,
r13_grade_closure.rst, r14_release.rst, r15_power_breakdown.rst,
r16_power_sizing_tree.rst, r17_power_gates.rst, r18_power_closure.rst,
r19_release.rst, r20_compact_floorplan.rst, r21_compact_first_layout.rst,
r22_compact_closure.rst, r23_grade_without_recovery.rst, r24_release.rst,
r25_estimate_gap.rst, r26_compact_power_split.rst, r27_metal_revision.rst,
r28_release.rst, r29_uhd_first_netlist.rst, r30_uhd_first_pass.rst,
r31_uhd_whole_runs.rst, r33_uhd_floorplan_buffers.rst, r34_uhd_closure.rst,
r37_release.rst, r38_uhd_power.rst, r39_uhd_power_closure.rst, r40_release.rst,
r41_uhd_b0_eco.rst, r42_fabric_reset_rebuild.rst, r43_scan_chain_ends.rst.

Run 38 is the UHD level's power breakdown on release 1.5's layout and the
first attempt at its 78.0 mW goal, judged by the power check alone: 70.95
mW, with the closing ECO stopped on the SRAM lead. Run 39 is the second
attempt, two trim cells chosen by query, signed off whole at commit
561dae0 with 70.94 mW on the UHD workload and 70.37 mW on the 1080p one
(power check alone); runs/signoff.csv holds its figures for ``occ_uhd``
since commit db8f83e. Run 40 is release 1.6 (commit db8f83e), all six
levels rebuilt and signed off from clean clones, the five earlier ones with
release 1.5's checksums.

Run 41 is stepping B0 of the UHD part (``occ_uhd_b0``), made by an ECO on
the UHD level's closing layout in six tries judged by the stage's timing
and the sign-off's slack and electrical checks, and then signed off whole
with ``--record`` at commit 8ebfcec; runs/signoff.csv holds its figures
since then. Its area is the routed standard cells.

Run 15 splits run 13's sign-off power by group, unit, clock level and
register group, with the enables counted in an RTL run. Runs 16 to 18 are
the three attempts at the grade's power goal: run 16 judged by the
sign-off's slack, electrical, clocks, power and IR checks, runs 17 and 18
by whole sign-offs. Run 19 rebuilt and signed off all three revisions for
release 1.2, the grade with run 18's figures.

Run 20 derives the compact derivative's outline and floorplan from run
09's routed layout (level ``occ_compact``, 80% of the base's die, the
production limits). Run 21 is its first layout, judged by the sign-off's
slack, electrical, clocks, placement, power and IR checks and the clock
tree report, and run 22 its closure, signed off whole. Run 23 is the
grade rebuilt without power recovery and signed off whole. runs/signoff.csv
holds run 22's figures for ``occ_compact`` and run 23's for ``occ_135``
since then. Run 24 rebuilt and signed off all four
revisions for release 1.3.

Run 25 compares the router's wire estimate with the extraction on the
derivative's routed layout, segment by segment and layer by layer, and run
26 splits the derivative's power against the ECO revision's by group and
unit; neither changed a layout. Run 27 is the derivative's metal revision
(level ``occ_compact_a1``), built on its routed database by the ECO stage
in four tries of routing judged by the layer comparison, and signed off
whole. runs/signoff.csv holds its figures since then. Run 28 rebuilt
and signed off all five revisions for release 1.4.

Run 29 takes the UHD level (``occ_uhd``, four lanes, 1024-deep macros)
through its testbench, its function checks, its first synthesis and three
trial placements, of which the stacked arrangement was taken; its WNS is
the placed figure before any repair. Run 30 is the level's first full
pass and whole sign-off, after which its RTL is frozen; runs/signoff.csv
holds its figures for the record check. Runs 31 and 32 are whole runs on
the layout with the outline fixed (the same DEF): run 31 failed only the
record, for want of the 1080p workload's row, and run 32 passed.

Run 33 traces the UHD level's placed buffer chains to the floorplan step's
stock repair, removes synthesis's buffers there instead (placed WNS before
repair from -0.874 to -0.211 ns), and places the three arrangements again.
Runs 34 to 36 close the level under its die area goal: run 34 failed only
the record and read the SRAM lead outside its window, run 35 passed but
its model check failed on a scan output without a port buffer, and run 36,
on the closing ECO's layout, passed with every own check. For
``occ_uhd``, runs/signoff.csv holds the rows that runs 36 and 37 were
checked against: run 35's figures with the slack of run 36's layout. Run
37 rebuilt and signed off all six levels for release 1.5.

Run 42 rebuilt all seven levels with the mended fabric reset from an empty
build folder and signed each off whole with ``--record`` and its own
checks, at commit 0901ae4 (the metal revision at 3ccc5d3, after its taps
were found again). Its row gives the worst setup (the grade's) and hold
(the ECO revision's) over the seven levels, and runs/signoff.csv holds
every level's figures from it since then. Its record,
r42_fabric_reset_rebuild.rst, lists the failures of a first rebuild and
their fixes, and what stays open: the UHD part's model check at 5.5 ps.

Run 43 traced that model check to chain 5's scan output, which stood
eleven buffers deep behind an upconverter register's fan-out tree, ended
the UHD level's chains on flip-flops of at most seven loads, and rebuilt
the UHD level and stepping B0 (commit b289e64). Stepping B0 gained a
closing ECO on its own sign-off parasitics, after its first run failed two
new nets' transitions that the router's estimate had put far under
extraction. Both signed off whole with ``--record`` and every own check
passing, the model check at 4.4 ps; its row gives stepping B0's setup and
the UHD level's hold, and the UHD level's cell area. Its record is
r43_scan_chain_ends.rst.
