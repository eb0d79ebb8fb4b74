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

# SITE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# CORE
# Until the RTL freeze the outline follows the netlist by the base's rule: cells and macros at the
# starting utilization of the core less the keep-out, in whole rows and sites, as near the aspect as
# the grid allows.
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set keepout $::env(KEEPOUT_SIZE)
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout * $keepout}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# DIE
lassign $::env(OUTLINE_MARGINS) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set free_area [expr {$core_width * $core_height - $keepout * $keepout}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, %d rows of %d sites" $cell_area $macro_area $rows $sites]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1, %.0f um2)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "Outline: utilization %.2f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
