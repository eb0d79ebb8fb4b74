# MODE
# Test: test_mode takes rst_n past the reset synchronizer straight to the core registers.
set_case_analysis 1 [get_ports test_mode]

# PERIODS AND BUDGETS
set core_period 40.0
set bus_period 40.0
set stream_delay 10.0
set class_delay 10.0
set bus_delay 10.0

source [file join [file dirname [file normalize [info script]]] occ_common.sdc]

# CORE RESET
# The tester drives rst_n on clk.
set_input_delay {*}$core_arrival -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
