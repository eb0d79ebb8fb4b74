# DECAP
# Decap cells go into the rows' free sites before detailed routing, which keeps the kit's Metal1 rules
# clean around them. The ECO room (the partial placement blockages of the floorplan and of the read
# registers, which include the free sites beside the SRAM inputs) gets none, and two sites stay free at
# each end of a gap, so that a resized neighbour still fits.
set block [ord::get_db_block]
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_margin 2

set ::eco_room {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend ::eco_room [$blockage getBBox]
  }
}

# Free spans of each row, in sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc in_eco_room {x0 x1 y0 y1} {
  foreach box $::eco_room {
    if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} { return 1 }
  }
  return 0
}

set masters [lmap name $decap_cells { [ord::get_db] findMaster $name }]
set placed {}
set decaps 0
dict for {y rows} $rows_at {
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach row $rows {
    set box [$row getBBox]
    set cursor [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      if {$right <= $cursor} continue
      if {$left > [$box xMax]} { set left [$box xMax] }
      set x [expr {$cursor + $gap_margin * $site_width}]
      set end [expr {$left - $gap_margin * $site_width}]
      foreach master $masters {
        set width [$master getWidth]
        while {$x + $width <= $end} {
          if {[in_eco_room $x [expr {$x + $width}] $y [expr {$y + $row_height}]]} {
            incr x $site_width
            continue
          }
          set inst [odb::dbInst_create $block $master DECAP_$decaps]
          incr decaps
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict incr placed [$master getName]
          incr x $width
        }
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
}
global_connect
puts "Decap: $decaps cells ([join [lmap {name count} $placed { format "%d %s" $count $name }] {, }])"

# FILL
# Fill cells are placed before detailed routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
check_placement
