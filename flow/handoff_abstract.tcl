# DESIGN
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETLISTS
# Fill, decap and antenna cells have no function, so the netlist leaves them out. The copy with supply
# connections keeps the decap and the antenna diodes, which layout-versus-schematic counts as devices.
# Fill and decap share a LEF class, so the flow's fill masters (FILL_CELLS) tell them apart.
set fillers {}
set decaps {}
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_SPACER {
        if {[$master getName] in $::env(FILL_CELLS)} { lappend fillers [$master getName] } else { lappend decaps [$master getName] }
      }
      CORE_ANTENNACELL { lappend diodes [$master getName] }
    }
  }
}
write_verilog -remove_cells [concat $fillers $decaps $diodes] $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(POWER_NETLIST)

# OBSTRUCTIONS
# The chip routes only TopMetal2 over the block, so every lower routing layer is closed over the whole
# outline. The keep-out is the exception on Metal1 to Metal5, because the chip places its process
# monitor there and wires it on those layers. Its routing blockages are turned into openings, and the
# OVERLAP outline leaves it free for placement. The database is not written back.
proc outside {outline hole} {
  lassign $outline x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  if {$hx0 > $x0} { lappend pieces [list $x0 $hy0 $hx0 $hy1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $hy0 $x1 $hy1] }
  return $pieces
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set openings {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} continue
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[dict exists $openings $layer]} {
    error "abstract: $layer has more than one routing blockage"
  }
  dict set openings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
if {![dict size $openings]} {
  error "abstract: the keep-out has no routing blockages"
}

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
  set cover [list $outline]
  if {[dict exists $openings [$layer getName]]} {
    set cover [outside $outline [dict get $openings [$layer getName]]]
  }
  foreach rect $cover {
    odb::dbObstruction_create $block $layer {*}$rect
  }
  puts "Abstract: [$layer getName] closed by [llength $cover] rectangles"
}

set keepout [lindex [dict values $openings] 0]
foreach rect [outside $outline $keepout] {
  odb::dbObstruction_create $block [$tech findLayer OVERLAP] {*}$rect
}

# ABSTRACT
# With no bloat, the obstructions are exactly the covers above, which hold every wire of the block.
write_abstract_lef -bloat_factor 0 $::env(LEF_FILE)
