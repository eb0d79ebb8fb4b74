# READ REGISTERS
# Every SRAM read lands in a register at the macro's pin edge, because clock to DOUT leaves about
# 1.2 ns of the cycle. The register on each DOUT pin is put in the rows next to the pins, in pin
# order, and held there (FIRM) through placement. Where the level keeps ECO room (ECO_ROOM), a partial
# blockage beyond these rows keeps sites free for a revision's hold buffers on the SRAM inputs.
set block [ord::get_db_block]
set placed 0
set eco_depth [ord::microns_to_dbu 30.0]

proc middle_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_below [expr {[$macro getOrient] eq "R0"}]

  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lappend registers [list [middle_x $iterm] $inst]
      }
    }
  }
  if {[llength $registers] == 0} continue

  # Rows beside the pin edge, nearest first.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$pins_below && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_below && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
  set next_free [lmap row $rows { [$row getBBox] xMin }]

  # A register moves at most its own width along a row before it tries the next row out.
  set used 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set index 0
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set wanted [expr {max($origin, $origin + (($pin_x - $width / 2 - $origin) / $site) * $site)}]
      set x [expr {max($wanted, [lindex $next_free $index])}]
      if {$x - $wanted <= $width && $x + $width <= [$row_box xMax]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lset next_free $index [expr {$x + $width}]
        set used [expr {max($used, $index)}]
        incr placed
        break
      }
      incr index
    }
  }

  set far_row [[lindex $rows $used] getBBox]
  if {$pins_below} {
    set eco_box [list [$box xMin] [expr {[$far_row yMin] - $eco_depth}] [$box xMax] [$far_row yMin]]
  } else {
    set eco_box [list [$box xMin] [$far_row yMax] [$box xMax] [expr {[$far_row yMax] + $eco_depth}]]
  }
  if {$::env(ECO_ROOM)} {
    create_blockage -region [lmap value $eco_box { ord::dbu_to_microns $value }] -max_density 50
  }
}
puts "Read registers: $placed placed at their macros' pins"
