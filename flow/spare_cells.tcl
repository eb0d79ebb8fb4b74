# SETTINGS
set block [ord::get_db_block]
set db [ord::get_db]
set pitch $::env(SPARE_PITCH)
set spare_masters $::env(SPARE_CELLS)
set pin_clearance 20.0

# MASTERS AND CLUSTER WIDTH
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cells: no master $name" }
  return $master
}

set masters [concat sg13g2_tiehi sg13g2_tielo $spare_masters]
set cluster_width 0.0
foreach name $masters {
  set cluster_width [expr {$cluster_width + [ord::dbu_to_microns [[spare_master $name] getWidth]]}]
}

# ROWS THAT HOLD A CLUSTER
# Every macro has its pins on its bottom edge, which faces down in R0 and up in MX.
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  lappend pin_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $edge_y]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$right - $left < $cluster_width} continue
  set clear 1
  foreach edge $pin_edges {
    lassign $edge edge_left edge_right edge_y
    if {$right > $edge_left && $left < $edge_right && $top > $edge_y - $pin_clearance && $bottom < $edge_y + $pin_clearance} {
      set clear 0
    }
  }
  if {$clear} { lappend rows $row }
}

# CORE AND SITE
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex $rows 0] getSite] getWidth]]

# CELLS AND TIE NETS
proc make_cell {master_name name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [spare_master $master_name] $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
  return $inst
}

proc tie_net {inst pin net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  [$inst findITerm $pin] connect $net
  return $net
}

# CLOCK AND SCAN ENABLE
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} { error "spare cells: clk or scan_en has no net" }

# CLUSTERS ON THE GRID
set placed {}
set clusters 0
set half [expr {$pitch / 2.0}]
for {set gy [expr {$core_bottom + $half}]} {$gy < $core_top} {set gy [expr {$gy + $pitch}]} {
  for {set gx [expr {$core_left + $half}]} {$gx < $core_right} {set gx [expr {$gx + $pitch}]} {
    # the nearest place, by the distance from the grid point to the cluster's middle
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set middle_y [expr {$bottom + [ord::dbu_to_microns [$box dy]] / 2}]
      set x [expr {min(max($gx - $cluster_width / 2, $left), $right - $cluster_width)}]
      set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
      set distance [expr {abs($x + $cluster_width / 2 - $gx) + abs($middle_y - $gy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $bottom [$row getOrient]]
      }
    }
    if {$best eq {} || [lindex $best 0] > $half} continue
    lassign $best distance x y orient
    set crowded 0
    foreach other $placed {
      lassign $other other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < $half} { set crowded 1 }
    }
    if {$crowded} continue
    lappend placed [list $x $y]

    set prefix spare_$clusters
    set tiehi [make_cell sg13g2_tiehi ${prefix}_tiehi $x $y $orient]
    set x [expr {$x + [ord::dbu_to_microns [[$tiehi getMaster] getWidth]]}]
    set tielo [make_cell sg13g2_tielo ${prefix}_tielo $x $y $orient]
    set x [expr {$x + [ord::dbu_to_microns [[$tielo getMaster] getWidth]]}]
    set high [tie_net $tiehi L_HI ${prefix}_high]
    set low [tie_net $tielo L_LO ${prefix}_low]
    set tied_high 0
    set index 0
    foreach name $spare_masters {
      set master [spare_master $name]
      set inst [make_cell $name ${prefix}_[regsub {^sg13g2_} $name {}]_$index $x $y $orient]
      set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm D] connect $high
        [$inst findITerm RESET_B] connect $high
        # SCD is left to the stitch. The flop is not dont_touch, since the stitch and the tree builder
        # must connect it.
      } else {
        if {[string match *a21o* $name] || [string match *mux2* $name]} { set tied_high 1 }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect [expr {$tied_high && ([string match *a21o* $name] || [string match *mux2* $name]) ? $high : $low}] }
        }
        $inst setDoNotTouch 1
      }
      incr index
    }
    $tiehi setDoNotTouch 1
    $tielo setDoNotTouch 1
    foreach net [list $high $low] {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > 8} { error "spare cells: [$net getName] drives $loads pins, over the fanout limit of 8" }
    }
    incr clusters
  }
}
puts [format "Spare cells: %d clusters of %d cells, %.2f um wide, at a pitch of %.1f um" \
  $clusters [llength $masters] $cluster_width $pitch]
