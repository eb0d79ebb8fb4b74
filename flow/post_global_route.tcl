# POWER RECOVERY
# The flow's recovery sizes cells down to a token slack and does not look at transitions, so the
# transition and setup repairs run again after it, with the variant's margins.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) > 0} {
  global_route -start_incremental
  repair_timing -recover_power $::env(POWER_RECOVERY)
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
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
