# CONSTRAINTS
# Port budgets follow the built tree, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# REPAIR
repair_timing_helper
detailed_placement
