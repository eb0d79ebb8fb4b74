# MODE
# Scan capture, as the base constrains it, with the ECO revision's limits below.
source [file join [file dirname [file normalize [info script]]] occ_capture.sdc]

# ECO REVISION
# The production stepping is held to 60 ps of hold uncertainty and 0.8 ns of transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
