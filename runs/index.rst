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
=====  ==========  =======  ==============  ========  ========  ====  ========  ===  ==========

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_row_budget.rst.
