# SUPPLY NETS
# The SRAMs' array supply (VDDARRAY!) runs at the core voltage, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip, whose straps cross ours.
# Metal5 straps lie over the macros only: over the rows they would cover rails of the other net and cut
# the rails' via stacks to TopMetal1.
# PDN_STRAPS gives the TopMetal1 pitch and offset, or 'rail_ends': then the pitch and offset are chosen
# so that every rail that ends at a macro's halo or at the keep-out has a VSS and VDD strap pair within
# reach of that end, and is fed from both sides. Each pair is VSS then VDD, 4 um wide and 4 um apart,
# VSS centred at the offset from the core's west edge.
proc rail_end_straps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set west_ends {}
  set east_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$left > $core_left + 1.0} { lappend west_ends $left }
    if {$right < $core_right - 1.0} { lappend east_ends $right }
  }
  set west_ends [lsort -real -unique $west_ends]
  set east_ends [lsort -real -unique $east_ends]
  set best {}
  for {set pitch 45.12} {$pitch <= 80.0} {set pitch [expr {$pitch + 0.24}]} {
    for {set offset 2.0} {$offset < $pitch + 2.0} {set offset [expr {$offset + 0.24}]} {
      set worst 0.0
      foreach end $west_ends {
        # the first pair wholly east of the end
        set k [expr {ceil(($end + 0.5 - $core_left - $offset + 2.0) / $pitch)}]
        set gap [expr {$core_left + $offset - 2.0 + $k * $pitch - $end}]
        set worst [expr {max($worst, $gap)}]
      }
      foreach end $east_ends {
        # the last pair wholly west of the end
        set k [expr {floor(($end - 0.5 - 12.0 - $core_left - $offset + 2.0) / $pitch)}]
        set gap [expr {$end - ($core_left + $offset - 2.0 + $k * $pitch + 12.0)}]
        set worst [expr {max($worst, $gap)}]
      }
      if {$best eq {} || $worst < [lindex $best 0] - 1e-6} {
        set best [list $worst [format %.2f $pitch] [format %.2f $offset]]
      }
    }
  }
  lassign $best worst pitch offset
  puts [format "Power grid: TopMetal1 pairs at a pitch of %s um and an offset of %s um; %d west and %d east rail ends, each within %.2f um of a pair" \
    $pitch $offset [llength $west_ends] [llength $east_ends] $worst]
  return [list $pitch $offset]
}

if {$::env(PDN_STRAPS) eq "rail_ends"} {
  lassign [rail_end_straps] strap_pitch strap_offset
} else {
  lassign $::env(PDN_STRAPS) strap_pitch strap_offset
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4, VDD! only in the bottom 39 um (47 um on the two-port
# macro) and VDDARRAY! above it, so Metal5 straps every 20 um cross both kinds on every macro. The
# offset keeps each strap clear of the gap between the two kinds in both orientations, where it would
# only graze a pin and get no via.
lassign $::env(MACRO_HALO) halo_x halo_y
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $srams} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -grid_over_boundary \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
