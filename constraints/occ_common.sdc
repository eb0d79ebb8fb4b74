# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set bus_arrival [at_mean_arrival hclk]

# FIELD STREAMS
set field_inputs [get_ports {fwd_valid fwd_data[*] bwd_valid bwd_data[*]}]
set field_outputs [get_ports {fwd_ready bwd_ready}]
set_input_delay {*}$core_arrival -max $stream_delay $field_inputs
set_input_delay {*}$core_arrival -min 0.0 $field_inputs
set_output_delay {*}$core_arrival -max $stream_delay $field_outputs
set_output_delay {*}$core_arrival -min 0.0 $field_outputs

# CLASS STREAM
set class_inputs [get_ports occ_ready]
set class_outputs [get_ports {occ_valid occ_data[*]}]
set_input_delay {*}$core_arrival -max $class_delay $class_inputs
set_input_delay {*}$core_arrival -min 0.0 $class_inputs
set_output_delay {*}$core_arrival -max $class_delay $class_outputs
set_output_delay {*}$core_arrival -min 0.0 $class_outputs

# AHB-LITE
# hresetn is released in step with hclk, so it is timed as a bus input and its recovery and removal are checked.
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$bus_arrival -max $bus_delay $bus_inputs
set_input_delay {*}$bus_arrival -min 0.0 $bus_inputs
set_output_delay {*}$bus_arrival -max $bus_delay $bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $bus_outputs

# TEST
# Scan ports take a quarter of their clock's period in every mode, which is 10 ns in test.
# Chains 0 to 6 shift on clk and chain 7 on hclk.
set core_scan_delay [expr {$core_period / 4}]
set bus_scan_delay [expr {$bus_period / 4}]
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_arrival -max $bus_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$bus_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_arrival -max $bus_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$bus_arrival -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends at a synchronizer or at held data that a
# synchronized request qualifies, so each direction is bounded to one period of the capturing clock,
# without the clock trees, and has no hold check.
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
