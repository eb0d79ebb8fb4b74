proc fail {text} {
  puts "FAIL $text"
  exit 1
}
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { fail "$what: [lindex [split $message \n] 0]" }
}
proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "environment: $name is not set" }
  }
}
proc readable {files} {
  foreach file $files {
    if {![file readable $file]} { fail "input: $file is not readable" }
  }
}
need {PART OUT}
file mkdir $::env(OUT)

# The router's session: its estimates from the placement and from the global routes, and the slews that
# each gives, then the slews on the sign-off's parasitics. PART=extraction is the extraction's session.
if {$::env(PART) eq "estimate"} {
  need {DB LIB_FILES SDC SET_RC_TCL SPEF}
  readable [concat $::env(LIB_FILES) $::env(SET_RC_TCL) [list $::env(DB) $::env(SDC) $::env(SPEF)]]

  # DESIGN
  foreach lib $::env(LIB_FILES) { attempt "Liberty $lib" { read_liberty $lib } }
  attempt "database" { read_db $::env(DB) }
  set ::clock_tree_built 1
  attempt "constraints" { tee -variable constraint_messages "read_sdc $::env(SDC)" }
  foreach line [split $constraint_messages "\n"] {
    if {[regexp {not found|nothing is named} $line]} { fail "constraints: [string trim $line]" }
  }
  set_propagated_clock [all_clocks]
  # A later file of wire values overrides an earlier one.
  foreach file $::env(SET_RC_TCL) { attempt "wire values $file" { source $file } }

  # Each net's driver pin and the pin of its worst slew, with both slews.
  proc slews {} {
    set found {}
    foreach net [get_nets *] {
      set driver ""
      set driver_slew ""
      set worst ""
      set worst_slew -1
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
          set driver_slew $slew
        }
        if {$slew > $worst_slew} {
          set worst $pin
          set worst_slew $slew
        }
      }
      if {$worst eq ""} continue
      dict set found [get_full_name $net] [list $driver $driver_slew $worst $worst_slew]
    }
    return $found
  }

  # ESTIMATES
  attempt "placement estimate" { estimate_parasitics -placement -spef_file $::env(OUT)/placement.spef }
  set placement [slews]
  attempt "global route estimate" { estimate_parasitics -global_routing -spef_file $::env(OUT)/global_route.spef }
  set global_route [slews]
  attempt "wire lengths" {
    report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $::env(OUT)/wire_length.txt
  }

  # EXTRACTION
  attempt "parasitics" { tee -variable spef_messages "read_spef $::env(SPEF)" }
  foreach line [split $spef_messages "\n"] {
    if {[regexp {not found|ERROR} $line]} { fail "parasitics: [string trim $line]" }
  }
  set extracted [slews]

  # TABLE
  set table [open $::env(OUT)/slews.tsv w]
  puts $table [join {net driver driver_cell worst_pin placement_driver placement_worst global_route_driver \
    global_route_worst extracted_driver extracted_worst} \t]
  dict for {net entry} $extracted {
    lassign $entry driver driver_slew worst worst_slew
    if {![dict exists $placement $net] || ![dict exists $global_route $net]} { fail "net $net has no estimated slew" }
    set cell ""
    if {$driver ne ""} {
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      set driver [get_full_name $driver]
    }
    set row [list $net $driver $cell [get_full_name $worst]]
    foreach source [list $placement $global_route] {
      lassign [dict get $source $net] - estimated_driver_slew - estimated_worst_slew
      lappend row $estimated_driver_slew $estimated_worst_slew
    }
    lappend row $driver_slew $worst_slew
    puts $table [join $row \t]
  }
  close $table
  puts "estimate: [dict size $extracted] nets"
  exit 0
}

if {$::env(PART) ne "extraction"} { fail "PART is $::env(PART), not estimate or extraction" }

# The extraction's own engine, with the sign-off's rules, on the layout that the sign-off exported.
# Segments are neither merged nor joined to their vias, so that each one lies on one layer or is one
# via, which the merged segments of a sign-off SPEF do not.
need {LAYOUT RULES}
readable [list $::env(LAYOUT) $::env(RULES)]
attempt "layout" { read_db $::env(LAYOUT) }
define_process_corner -ext_model_index 0 X
attempt "extraction" { extract_parasitics -ext_model_file $::env(RULES) -max_res 0 -no_merge_via }

# PER LAYER
# A segment's capacitance is its ground and coupling capacitance together; the coupling is that of the
# node at its far end.
set table [open $::env(OUT)/layers.tsv w]
puts $table [join {net layer segments length_um resistance_ohm capacitance_ff coupling_ff} \t]
set segment_nets [expr {[info exists ::env(SEGMENT_NETS)] ? $::env(SEGMENT_NETS) : {}}]
set segment_table [open $::env(OUT)/segments.tsv w]
puts $segment_table [join {net layer length_um resistance_ohm capacitance_ff coupling_ff} \t]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset sums
  foreach segment [$net getRSegs] {
    set shape [$wire getShape [$segment getShapeId]]
    if {[$shape isVia]} {
      set layer via:[[[$shape getTechVia] getBottomLayer] getName]
      set length 0
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {[$shape getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    set coupling 0
    foreach pair [[$segment getTargetCapNode] getCCSegs] { set coupling [expr {$coupling + [$pair getCapacitance]}] }
    if {[$net getName] in $segment_nets} {
      puts $segment_table [join [list [$net getName] $layer $length [$segment getResistance 0] [$segment getCapacitance 0 1] $coupling] \t]
    }
    if {![info exists sums($layer)]} { set sums($layer) {0 0 0 0 0} }
    lassign $sums($layer) count total_length resistance capacitance total_coupling
    set sums($layer) [list [incr count] [expr {$total_length + $length}] [expr {$resistance + [$segment getResistance 0]}] \
      [expr {$capacitance + [$segment getCapacitance 0 1]}] [expr {$total_coupling + $coupling}]]
  }
  foreach layer [lsort [array names sums]] { puts $table [join [concat [list [$net getName] $layer] $sums($layer)] \t] }
  incr nets
}
close $table
close $segment_table
if {$nets == 0} { fail "extraction: no routed signal net" }
puts "extraction: $nets nets"
