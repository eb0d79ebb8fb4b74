# TRANSITIONS AT GLOBAL ROUTE
# A level may repair transitions once more on the global routes with a wider margin than the stages
# before it (GRT_SLEW_MARGIN). The tree is built by then, so the margin leaves it as it is.
if {[info exists ::env(GRT_SLEW_MARGIN)] && $::env(GRT_SLEW_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# ANTENNAS
# Repaired with a margin below the kit's ratios, because the detailed routes that follow differ
# from the global ones.
repair_antennas -ratio_margin 30
check_placement
check_antennas
