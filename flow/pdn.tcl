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
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 30.0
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
