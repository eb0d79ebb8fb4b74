# NETLIST AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION ON THE FIXED OUTLINE
# The keep-out holds no cells, so it is taken off the core.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set free_area [expr {$core_width * $core_height - $::env(KEEPOUT_SIZE) ** 2}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Outline: utilization %.2f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
