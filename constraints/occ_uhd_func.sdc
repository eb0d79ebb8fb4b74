# MODE
# The UHD level's func mode: the base's, with the production limits below, which are the compact
# derivative's (constraints/occ_compact_func.sdc).
# The flow reads a copy of this file from its own folder, so the base's may be found through the environment.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/occ_func.sdc] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}
source $constraints_dir/occ_func.sdc

# PRODUCTION LIMITS
# 60 ps of hold uncertainty and 0.8 ns of transition on every net.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
