# MODE
# At-speed test of the 135 MHz grade: the chains are loaded in shift mode, then scan_en is low while the
# tester gives a launch and a capture pulse on clk at 7.407 ns and on hclk at 20 ns. Every register
# path is timed as in function mode, with test_mode high as the tester holds it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# HELD BY THE TESTER
# rst_n stays high from the last shift to the capture pulse. With test_mode high it reaches the core
# registers' reset pins straight, past the synchronizer, and a reset that moved between the two pulses
# would clear what the launch pulse set; its paths are covered by the stuck-at patterns at 40 ns.
set_case_analysis 1 [get_ports rst_n]
# hresetn is held high the same way: with test_mode high it reaches the core's configuration flag past
# its synchronizer, and the stuck-at patterns at 40 ns cover that path.
set_case_analysis 1 [get_ports hresetn]

# PERIODS AND BUDGETS
# The function mode's clocks and port budgets: the chip's at-speed patterns drive and strobe the
# block's ports as the system does (specification, Speed grade at 135 MHz).
set core_period 7.407
set bus_period 20.0
set stream_delay 3.5
set class_delay 3.9
set bus_delay 10.0

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/occ_common.sdc] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/occ_common.sdc

# GRADE LIMITS
# The grade is held to the production limits: 60 ps of hold uncertainty and 0.8 ns of transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
