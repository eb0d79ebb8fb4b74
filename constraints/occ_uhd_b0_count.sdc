# COUNTING UNIT ALONE
# The stepping's ECO places the unit's cells into the free sites near the output registers, which are
# farther apart than a synthesis of the whole design expects, and its carry path runs within the cycle of
# occ_ready's 3.9 ns budget. The unit alone is therefore synthesized against a clock of 4 ns with
# occ_ready arriving 1 ns before the edge, so that the sum is ready early and occ_ready only selects it.
# A first layout from a 6 ns clock and a 2.1 ns allowance for occ_ready took 4.3 ns on that path.
create_clock -name clk -period 4.0 [get_ports clk]
set_max_transition 0.4 [current_design]
set_max_fanout 8 [current_design]

# INPUTS
# The output registers and frame_start are registers of the level, near by.
set_input_delay 0.8 -clock clk [get_ports {occ_valid occ_data* frame_start}]
set_input_delay 3.0 -clock clk [get_ports occ_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_false_path -from [get_ports rst_n]

# OUTPUTS
# The counts go to the status record and to the counters themselves.
set_load 0.020 [all_outputs]
set_output_delay 0.5 -clock clk [all_outputs]
