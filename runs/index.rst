Runs
====

One row for each run that decided something. Setup slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.26 ns uncertainty, from the
flow's placement report (``estimate_parasitics -placement``). Hold is not
judged before the clock tree. Overflow is the trial global route's, in
tracks. Cell area is the placed standard cells, without macros.

=====  ==========  =======  ==============  ========  ========  ====  ========  ===  ==========
run    date        commit   stage reached   WNS (ns)  TNS (ns)  hold  overflow  DRC  area (um2)
=====  ==========  =======  ==============  ========  ========  ====  ========  ===  ==========
01     2026-12-20  1c2fb9c  synthesis       (est.)    (est.)    --    --        --   617,131
02     2026-12-20  1c2fb9c  placement       +0.241    0.000     --    56        --   760,629
03     2026-12-20  1c2fb9c  bench           --        --        --    --        --   --
04     2026-12-20  6f02e12+ GDS, sign-off   +1.313    0.000     +0.015  0       0    799,738
05     2026-12-20  5d4d155  GDS, sign-off   +1.099    0.000     +0.084  0       0    795,088
06     2026-12-20  08cafef  GDS, sign-off   +1.099    0.000     +0.084  0       0    795,088
=====  ==========  =======  ==============  ========  ========  ====  ========  ===  ==========

From run 04 on, WNS, TNS and hold are the sign-off command's, with
extracted parasitics (hold at the fast corner), overflow is detailed
routing's, and DRC is the kit's deck. runs/signoff.csv holds run 05's main
figures for the sign-off command's record check.

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_row_budget.rst, r04_first_route.rst, r05_signoff.rst, r06_freeze.rst.
