# CONSTRAINTS
# Port budgets follow the built tree, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# SCAN
# The function constraints hold scan_en and test_mode constant, which hides the shift paths and the
# scan enable tree from the repairs. Both are left free from here on, so that shift hold and the slew
# at the scan enable pins are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]

# SCAN INPUTS
# The chains are stitched after placement gave the ports their buffers, so every scan input still
# drives its first flop directly. Each one gets a buffer of its own here.
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $port] -buffer_name scan_input \
    -net_name scan_input
}

# REPAIR
repair_timing_helper

# RESET SYNCHRONIZER
# In the test modes rst_n is timed on clk up to the synchronizer's reset pins, whose removal check
# missed by 0.02 ns at the fast corner. The function constraints give that path no hold check, so the
# repair never sees it. A delay cell ahead of those pins gives 0.2 ns, and dont_touch keeps it.
set reset_pins [get_pins u_rst_sync.*/RESET_B]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins -buffer_name reset_delay \
  -net_name reset_delayed
set_dont_touch [get_cells reset_delay*]
puts "Reset delay: [get_full_name [get_cells reset_delay*]] ahead of [llength $reset_pins] pins"

detailed_placement
