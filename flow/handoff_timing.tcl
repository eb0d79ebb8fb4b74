# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Port budgets count from the built tree, and the SDC measures it once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name occ_top $::env(LIBERTY_FILE)
