# START
set out $::env(ECO_DIR)
file mkdir $out
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# BASELINE
# The derivative's instance count and wiring faults by metal, which the finished layout must keep.
set baseline [open $out/baseline.txt w]
puts $baseline "instances [llength [$block getInsts]] wiring_faults [check_wiring]"
close $baseline

proc find_instance {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} { error "metal eco: no instance $name" }
  return $instance
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "metal eco: no net $name" }
  return $net
}

proc find_pin {instance pin} {
  set iterm [[find_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: no pin $instance/$pin" }
  return $iterm
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAPS
# Each lane's two class registers, and the nets that carry its round-trip results in the derivative's
# routed netlist: the forward check's failure (not fwd_ok) and the backward check's result (bwd_ok).
# Random simulation of the class registers' input cones named them, and the equivalence check of the
# changed layout against the patched RTL's netlist proves them (specification, Metal revision).
set lanes {
  0 {class {u_classifier.pix_data[0]$_DFF_P_ u_classifier.pix_data[1]$_DFF_P_} fwd_failed _02499_ bwd_ok _02366_}
  1 {class {u_classifier.pix_data[8]$_DFF_P_ u_classifier.pix_data[9]$_DFF_P_} fwd_failed _02651_ bwd_ok _02630_}
}

# SPARE CLUSTERS
# A cluster is named by its tie-high cell, spare_N_tiehi, and its cells are spare_N_*.
proc nearest_cluster {point {kinds {}} {excluded {}}} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach instance [$::block getInsts] {
    if {![regexp {^spare_([0-9]+)_tiehi$} [$instance getName] -> cluster]} { continue }
    if {[lsearch $excluded $cluster] >= 0 || ![has_free $cluster $kinds]} { continue }
    set box [$instance getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal eco: no spare cluster" }
  return $best
}

proc free_spares {cluster kind} {
  set free {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[string match "spare_${cluster}_${kind}_*" $name] && [lsearch $::used $name] < 0} { lappend free $name }
  }
  return [lsort $free]
}

proc has_free {cluster kinds} {
  foreach kind $kinds {
    if {![llength [free_spares $cluster $kind]]} { return 0 }
  }
  return 1
}

proc spare {cluster kind} {
  set free [free_spares $cluster $kind]
  if {![llength $free]} { error "metal eco: no free $kind in cluster $cluster" }
  set name [lindex $free 0]
  lappend ::used $name
  [find_instance $name] setDoNotTouch 0
  return $name
}
set used {}

# EDITS
# A spare input leaves its tie net for the signal, and a spare output, open until now, is wired. Each
# pin that leaves a net is kept with its box, and each pin that joins one with its place, so that a net
# with wires above Metal3 can keep them (ROUTING PLAN).
set touched {}
set lost {}
set joined {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    set box [$iterm getBBox]
    dict lappend ::lost [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  dict lappend ::joined [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_centre $iterm]]
  lappend ::touched [$net getName]
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts "ECO edit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from to [$net getName]"
  return $old
}

proc join_input {instance pin net} {
  set iterm [find_pin $instance $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match "spare_*_low" [$old getName]] && ![string match "spare_*_high" [$old getName]]} {
    error "metal eco: $instance/$pin is not on a tie net"
  }
  move_pin $iterm $net
}

proc new_output {instance pin name} {
  set iterm [find_pin $instance $pin]
  if {[$iterm getNet] ne "NULL"} { error "metal eco: $instance/$pin is not open" }
  set net [odb::dbNet_create $::block $name]
  move_pin $iterm $net
  return $net
}

proc drive_output {instance pin net} {
  set iterm [find_pin $instance $pin]
  if {[$iterm getNet] ne "NULL"} { error "metal eco: $instance/$pin is not open" }
  move_pin $iterm $net
}

proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

# A class bit's spare takes the old bit at the end of the old net that lies nearer to it: beside the
# register its D pin moves to the spare, beside the old driver the driver moves to a new net into the
# spare and the spare drives the old net.
proc take_class_bit {register_pin spare output input name} {
  set old [$register_pin getNet]
  set driver [$old getFirstOutput]
  set place [pin_centre [find_pin $spare $output]]
  if {[distance $place [pin_centre $register_pin]] <= [distance $place [pin_centre $driver]]} {
    set net [new_output $spare $output $name]
    move_pin $register_pin $net
    join_input $spare $input $old
  } else {
    set net [odb::dbNet_create $::block ${name}_old]
    move_pin $driver $net
    join_input $spare $input $net
    drive_output $spare $output $old
  }
}

dict for {lane taps} $lanes {
  set registers [dict get $taps class]
  set fwd_failed [find_net [dict get $taps fwd_failed]]
  set bwd_ok [find_net [dict get $taps bwd_ok]]
  set class_pins [lmap register $registers { find_pin $register D }]
  set check_cluster [nearest_cluster [pin_centre [$fwd_failed getFirstOutput]]]
  set logic_cluster [nearest_cluster [pin_centre [lindex $class_pins 0]] {inv_1 a21o_1 mux2_1}]

  # A cluster that an earlier lane left without a NOR keeps the NAND side of the checks, and the class
  # logic moves to the nearest other cluster with its spares free.
  if {$logic_cluster eq $check_cluster && ![has_free $logic_cluster {inv_1 nor2_1 a21o_1 mux2_1}]} {
    set logic_cluster [nearest_cluster [pin_centre [lindex $class_pins 0]] {inv_1 a21o_1 mux2_1} $check_cluster]
  }
  puts "ECO lane $lane: class logic in cluster $logic_cluster, checks near cluster $check_cluster"

  # BOTH CHECKS FAILED
  # Where the class registers stand a cluster or more away from the checks, the NOR is made as a NAND
  # beside the checks and driven across by the cluster's buf_8, so the checks' weak drivers get no long
  # wire; the far cluster inverts it again.
  if {$logic_cluster eq $check_cluster} {
    set inverter [spare $logic_cluster inv_1]
    join_input $inverter A $fwd_failed
    set fwd_ok [new_output $inverter Y a1_lane${lane}_fwd_ok]
    set nor [spare $logic_cluster nor2_1]
    join_input $nor A $fwd_ok
    join_input $nor B $bwd_ok
    set both_failed [new_output $nor Y a1_lane${lane}_both_failed]
  } else {
    set inverter [spare $check_cluster inv_1]
    join_input $inverter A $bwd_ok
    set bwd_failed [new_output $inverter Y a1_lane${lane}_bwd_failed]
    set nand [spare $check_cluster nand2_1]
    join_input $nand A $fwd_failed
    join_input $nand B $bwd_failed
    set one_passed [new_output $nand Y a1_lane${lane}_one_passed]
    set repeater [spare $check_cluster buf_8]
    join_input $repeater A $one_passed
    set one_passed_far [new_output $repeater X a1_lane${lane}_one_passed_far]
    set inverter [spare $logic_cluster inv_1]
    join_input $inverter A $one_passed_far
    set both_failed [new_output $inverter Y a1_lane${lane}_both_failed]
  }

  # CLASS BITS
  # Bit 0 through the AND-OR with A2 left on the tie-high, bit 1 through the multiplexer with A1 left on
  # the tie-high: each is the old class bit OR both checks failed.
  set and_or [spare $logic_cluster a21o_1]
  join_input $and_or A1 $both_failed
  take_class_bit [lindex $class_pins 0] $and_or X B1 a1_lane${lane}_class0

  set mux [spare $logic_cluster mux2_1]
  join_input $mux S $both_failed
  take_class_bit [lindex $class_pins 1] $mux X A0 a1_lane${lane}_class1
}
# Spare cells in use stay kept from repair, like those still free.
foreach name $used {
  [find_instance $name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "ECO spares used: [llength $used] ([join $used {, }])"
puts "ECO nets touched: [llength $touched] ([join $touched {, }])"

# ROUTING PLAN
# A touched net that stays below Metal4 is routed anew on Metal2 and Metal3. One that reaches above keeps
# every wire but the vias onto the pins it lost, and each pin it gained is joined to the nearest point of
# its kept wire on Metal2 or Metal3 (flow/metal_splice.py).
proc upper_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} { lappend layers [$layer getName] }
  }
  return [lsort -unique $layers]
}

set strip {}
set held {}
foreach name $touched {
  set net [find_net $name]
  if {[$net getWire] eq "NULL"} { continue }
  set layers [upper_layers $net]
  if {![llength $layers]} {
    lappend strip "\"$name\""
    continue
  }
  puts "ECO route: $name keeps its wires on Metal1 to [lindex $layers end]"
  set lost_boxes [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
  set new_pins {}
  foreach pin [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}] {
    lassign $pin instance mterm point
    lappend new_pins "{\"instance\": \"$instance\", \"pin\": \"$mterm\", \"point\": \[[join $point {, }]\]}"
  }
  set boxes [lmap box $lost_boxes { format {[%s]} [join $box {, }] }]
  lappend held "\"$name\": {\"lost\": \[[join $boxes {, }]\], \"new\": \[[join $new_pins {, }]\]}"
}
set plan [open $out/plan.json w]
puts $plan "{\"strip\": \[[join $strip {, }]\], \"splice\": {[join $held {, }]}}"
close $plan

# DEF carries no dont_touch, so the kept instances and nets are listed for the finishing step.
set kept [open $out/dont_touch.txt w]
foreach instance [$block getInsts] {
  if {[$instance isDoNotTouch]} { puts $kept "instance [$instance getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $kept "net [$net getName]" }
}
close $kept

write_db $out/edited.odb
write_def $out/edited.def
puts "ECO edited layout written to $out"
