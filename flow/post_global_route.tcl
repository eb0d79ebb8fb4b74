# POWER RECOVERY
# The flow's recovery sizes cells down to a token slack and does not look at transitions, so the
# transition and setup repairs run again after it, with the variant's margins.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) > 0} {
  # Drivers of nets over 250 um keep their size. On such a net the router's estimate read an inv_1's
  # slew at 0.72 ns where extraction read 0.89 ns (run 17), so no margin of the repair below covers it.
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 250 * [[ord::get_db_block] getDbUnitsPerMicron]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend kept [$iterm getInst] }
    }
  }
  set kept [lsort -unique $kept]
  puts "Power recovery: [llength $kept] drivers of long nets keep their size"
  foreach inst $kept { $inst setDoNotTouch 1 }
  global_route -start_incremental
  repair_timing -recover_power $::env(POWER_RECOVERY)
  global_route -end_incremental
  foreach inst $kept { $inst setDoNotTouch 0 }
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
