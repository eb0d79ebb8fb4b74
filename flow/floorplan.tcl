# CORE
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set keepout $::env(KEEPOUT_SIZE)

proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros of $master_pattern match $name_pattern, where one was expected"
  }
  return [lindex $found 0]
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# MACROS
set fwd_hitmap0 [find_macro RM_IHPSG13_2P_* *fwd_hitmap*bank0*]
set fwd_hitmap1 [find_macro RM_IHPSG13_2P_* *fwd_hitmap*bank1*]
set fwd_field0 [find_macro RM_IHPSG13_1P_* *fwd_field*bank0*]
set fwd_field1 [find_macro RM_IHPSG13_1P_* *fwd_field*bank1*]
set bwd_field0 [find_macro RM_IHPSG13_1P_* *bwd_field*bank0*]
set bwd_field1 [find_macro RM_IHPSG13_1P_* *bwd_field*bank1*]
set bwd_hitmap0 [find_macro RM_IHPSG13_2P_* *bwd_hitmap*bank0*]
set bwd_hitmap1 [find_macro RM_IHPSG13_2P_* *bwd_hitmap*bank1*]

set field_width [ord::dbu_to_microns [[$fwd_field0 getMaster] getWidth]]
set field_height [ord::dbu_to_microns [[$fwd_field0 getMaster] getHeight]]
set hitmap_width [ord::dbu_to_microns [[$fwd_hitmap0 getMaster] getWidth]]
set hitmap_height [ord::dbu_to_microns [[$fwd_hitmap0 getMaster] getHeight]]

# ROWS
# Four macro rows, north to south: forward hit map, forward field, backward field, backward hit map.
# Every macro has its pins on its bottom edge, so the north rows stay R0 and the south rows are
# mirrored: the field banks face the centre band and the hit maps face the channels. The band takes
# the level's height (BAND_HEIGHT) and the two channels share what is left, each at least CHANNEL_FLOOR.
set band_height $::env(BAND_HEIGHT)
set channel_floor $::env(CHANNEL_FLOOR)
set core_height [expr {$core_top - $core_bottom}]
set channel_height [expr {($core_height - 2 * $field_height - 2 * $hitmap_height - $band_height) / 2}]
if {$channel_height < $channel_floor} {
  error [format "floorplan: the channels are %.1f um high, under the floor of %.1f um for the hit-map logic" \
    $channel_height $channel_floor]
}

set north_outer [expr {$core_top - $hitmap_height}]
set north_inner [expr {$core_bottom + [snap [expr {$north_outer - $channel_height - $field_height - $core_bottom}] $row_height]}]
set south_inner [expr {$core_bottom + [snap [expr {$hitmap_height + $channel_height}] $row_height]}]
set south_outer $core_bottom

# The east bank of the north outer row ends where the keep-out begins.
place_macro $fwd_hitmap0 $core_left $north_outer R0
place_macro $fwd_hitmap1 [expr {$core_right - $keepout - $hitmap_width}] $north_outer R0
place_macro $fwd_field0 $core_left $north_inner R0
place_macro $fwd_field1 [expr {$core_right - $field_width}] $north_inner R0
place_macro $bwd_field0 $core_left $south_inner MX
place_macro $bwd_field1 [expr {$core_right - $field_width}] $south_inner MX
place_macro $bwd_hitmap0 $core_left $south_outer MX
place_macro $bwd_hitmap1 [expr {$core_right - $hitmap_width}] $south_outer MX

set band_bottom [expr {$south_inner + $field_height}]
set band_top $north_inner
puts [format "Floorplan: channels %.1f um, centre band %.1f to %.1f um" $channel_height $band_bottom $band_top]

# HALOS
# Rows end a halo short of every macro, which leaves room to reach the Metal2 pins from above.
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# KEEP-OUT
# The chip's process monitor takes the northeast corner: no cells, no rows, so no rails, and no
# Metal1 to Metal5 out to the die edge.
set keepout_left [expr {$core_right - $keepout}]
set keepout_bottom [expr {$core_top - $keepout}]
create_blockage -region [list $keepout_left $keepout_bottom $core_right $core_top]

foreach row [$block getRows] {
  set box [$row getBBox]
  # A row whose top rail would end just under the keep-out's Metal1 obstruction loses that rail,
  # so rows within 1 um of the keep-out are cut at its west edge too.
  if {[ord::dbu_to_microns [$box yMax]] <= $keepout_bottom - 1.0 || [ord::dbu_to_microns [$box xMax]] <= $keepout_left} continue
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {([ord::microns_to_dbu $keepout_left] - $origin_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
  }
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keepout_left] [ord::microns_to_dbu $keepout_bottom] \
    [ord::microns_to_dbu $die_right] [ord::microns_to_dbu $die_top]
}

# ECO ROOM
# Where the level keeps ECO room (ECO_ROOM), partial blockages keep sites free where a revision's
# repeaters will go: along the middle of the centre band, where the opposite-field data crosses between
# the two halves, and down the corridor. The room at the macro pins is left beyond the read registers,
# once they are placed.
if {$::env(ECO_ROOM)} {
  set crossing_strip 20.0
  set band_middle [expr {($band_bottom + $band_top) / 2}]
  create_blockage -region [list $core_left [expr {$band_middle - $crossing_strip / 2}] \
    $core_right [expr {$band_middle + $crossing_strip / 2}]] -max_density 30
  set core_middle [expr {($core_left + $core_right) / 2}]
  create_blockage -region [list [expr {$core_middle - $crossing_strip / 2}] $core_bottom \
    [expr {$core_middle + $crossing_strip / 2}] $north_inner] -max_density 30
}

# PINS
# Field streams enter the centre band from the west, the forward one in its north half, and the
# classes leave it on the east. Bus, clocks, resets and test come up the corridor from the south,
# with clk and rst_n at the middle, where the clock trunk starts.
set side_layer Metal3
set side_pitch 4.2
set side_track 0.42
set south_layer Metal2
set south_pitch 2.88
set south_track 0.48
set pin_length 2.0
set pin_width 0.2

set west_north {}
set west_south {}
set east {}
set clocks {}
set bus {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    fwd_* { lappend west_north $name }
    bwd_* { lappend west_south $name }
    occ_* { lappend east $name }
    clk - rst_n { lappend clocks $name }
    test_mode - scan_en - scan_in* - scan_out* { lappend test $name }
    default { lappend bus $name }
  }
}

proc place_column {names layer x middle pitch track length width} {
  set y [expr {$middle - ([llength $names] - 1) * $pitch / 2}]
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer $layer -location [list $x [snap $y $track]] \
      -pin_size [list $length $width] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc place_row {names layer start pitch track length width} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [snap $x $track] 0] \
      -pin_size [list $width $length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set band_quarter [expr {($band_top - $band_bottom) / 4}]
place_column $west_north $side_layer 0 [expr {$band_top - $band_quarter}] $side_pitch $side_track $pin_length $pin_width
place_column $west_south $side_layer 0 [expr {$band_bottom + $band_quarter}] $side_pitch $side_track $pin_length $pin_width
place_column $east $side_layer $die_right [expr {($band_bottom + $band_top) / 2}] $side_pitch $side_track $pin_length $pin_width

# The south group is bus, clocks and test, 20 um apart, with clk at the anchor. SOUTH_PIN_GROUP puts the
# anchor at the die's middle (clocks_at_middle), or centres the whole group on the corridor between the
# south hit-map banks (centred), which keeps every pin clear of the banks and their halos on a narrower die.
set group_gap 20.0
set bus [lsort -dictionary $bus]
switch -- $::env(SOUTH_PIN_GROUP) {
  clocks_at_middle {
    set anchor [expr {$die_right / 2}]
  }
  centred {
    set corridor_middle [expr {([ord::dbu_to_microns [[$bwd_hitmap0 getBBox] xMax]] + \
      [ord::dbu_to_microns [[$bwd_hitmap1 getBBox] xMin]]) / 2}]
    set group_first [expr {-$group_gap - [llength $bus] * $south_pitch}]
    set group_last [expr {$group_gap + ([llength $test] - 1) * $south_pitch}]
    set anchor [expr {$corridor_middle - ($group_first + $group_last) / 2}]
  }
  default {
    error "floorplan: SOUTH_PIN_GROUP is $::env(SOUTH_PIN_GROUP), not clocks_at_middle or centred"
  }
}
place_row $bus $south_layer [expr {$anchor - $group_gap - [llength $bus] * $south_pitch}] \
  $south_pitch $south_track $pin_length $pin_width
place_row [lsort $clocks] $south_layer $anchor $south_pitch $south_track $pin_length $pin_width
place_row [lsort -dictionary $test] $south_layer [expr {$anchor + $group_gap}] \
  $south_pitch $south_track $pin_length $pin_width
puts [format "Floorplan: south pins from %.2f to %.2f um, clk at %.2f um" \
  [expr {$anchor - $group_gap - [llength $bus] * $south_pitch}] \
  [expr {$anchor + $group_gap + ([llength $test] - 1) * $south_pitch}] $anchor]

# SPARE CELLS
# A level with spare cells (SPARE_PITCH above 0) places its clusters here, fixed before placement.
if {$::env(SPARE_PITCH) > 0} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
