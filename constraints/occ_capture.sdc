# MODE
# Scan capture: registers load their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] occ_test.sdc]
