# MODE
# Function at the 135 MHz grade: scan shift and the core reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PERIODS AND BUDGETS
# clk runs at 135 MHz. hclk and the port budgets keep the base's figures in nanoseconds
# (specification, Speed grade at 135 MHz).
set core_period 7.407
set bus_period 20.0
set stream_delay 3.5
set class_delay 3.9
set bus_delay 10.0

# The flow reads a copy of this file from its own folder, so the shared part may be found through the environment.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/occ_common.sdc] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/occ_common.sdc

# CORE RESET
# rst_n is asserted without a clock and released through the reset synchronizer, so its paths to the
# synchronizer are bounded to one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# FABRIC RESET INTO THE CORE
# hresetn reaches clk only at the reset synchronizer of the core's configuration flag, which it asserts at
# once and which releases on clk. Its paths there are bounded to the port's bus budget and one core period;
# the crossing rules above leave them without a hold check.
set_max_delay [expr {$bus_delay + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# GRADE LIMITS
# The grade is held to the production limits: 60 ps of hold uncertainty and 0.8 ns of transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
