# MODE
# Scan capture at 40 ns: registers load their functional inputs, as the base constrains it, with the grade's limits below.
source [file join [file dirname [file normalize [info script]]] occ_capture.sdc]

# GRADE LIMITS
# The grade is held to the production limits: 60 ps of hold uncertainty and 0.8 ns of transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
