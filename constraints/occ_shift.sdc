# MODE
# Scan shift: every register loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] occ_test.sdc]
