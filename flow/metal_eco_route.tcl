# LAYOUT
# The edited layout with the held nets taken out and their shapes as blockages (flow/metal_splice.py).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTING_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE
# Every signal net without wires: the new nets, those routed anew and the branches of the held nets,
# all on Metal2 and Metal3. Every other net keeps its wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  lappend unrouted [$net getName]
}
puts "ECO route: [llength $unrouted] nets to route ([join $unrouted {, }])"
if {![llength $unrouted]} { error "metal eco: no net to route" }
set_routing_layers -signal Metal2-Metal5
set_net_routing -layers Metal2-Metal3 [lmap name $unrouted { get_nets $name }]

# HELD NETS
# Every other signal net is made special for the route, so that the router takes its wires as fixed,
# but for those with Metal1 or Metal2 within 2 um of a pin of the nets to route, which may make way.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set pin_boxes {}
foreach name $unrouted {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc near_pins {net} {
  set wire [$net getWire]
  set box [$wire getBBox]
  set candidate 0
  foreach pin $::pin_boxes {
    lassign $pin x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set candidate 1 }
  }
  if {!$candidate} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? "NULL" : [$shape getTechLayer]}]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > 2} { continue }
    foreach pin $::pin_boxes {
      lassign $pin x1 y1 x2 y2
      if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} { return 1 }
    }
  }
  return 0
}
set held {}
set free {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[near_pins $net]} {
    lappend free [$net getName]
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "ECO route: [llength $held] nets held, [llength $free] beside the pins free to make way ([join $free {, }])"

# ROUTE
# The router's antenna cure would add diodes, so it is left out; the finishing step checks antennas.
global_route -allow_congestion -critical_nets_percentage 0
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -skip_antennas -verbose 1
foreach net $held {
  $net clearSpecial
}
if {[file exists $::env(ECO_DIR)/route_drc.rpt] && [file size $::env(ECO_DIR)/route_drc.rpt]} {
  error "metal eco: detailed routing left violations, listed in $::env(ECO_DIR)/route_drc.rpt"
}
foreach name $unrouted {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "metal eco: $name was not routed" }
}
write_def $::env(ROUTED_DEF)
