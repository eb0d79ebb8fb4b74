# DESIGN
# One corner and one mode a session, because several corners loaded together mix their latencies.
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} { error "report: no Liberty file $lib" }
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# The port budgets count from the mean clock arrival of the built tree, which needs the parasitics.
set ::clock_tree_built 1
tee -variable constraint_messages "read_sdc $::env(SDC_FILE)"
set_propagated_clock [all_clocks]
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|nothing is named} $line]} { error "report: constraint: [string trim $line]" }
}

# PARASITICS
# Only drivers that drive nothing may lack parasitics (unused SRAM outputs and bus inputs), so that a
# SPEF of another layout is refused.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially} $annotation -> partial]} { error "report: no count of partial parasitics" }
if {$partial} { error "report: $partial drivers with partial parasitics in $::env(SPEF_FILE)" }
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { error "report: unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "report: the net of $name has loads but no parasitics in $::env(SPEF_FILE)"
  }
  incr unannotated
}

# OUTPUT
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary {}

proc note {text} {
  lappend ::summary $text
  puts $text
}

proc save {name text} {
  if {[string trim $text] eq ""} { error "report: $name came out empty" }
  set file [open [file join $::report_dir ${::mode}_${::corner}_$name.rpt] w]
  puts -nonewline $file $text
  close $file
}

proc require {objects what} {
  if {[llength $objects] == 0} { error "report: no $what" }
  return $objects
}

proc microns {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

proc routed_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} { return 0 }
  $wire getLength
}

# SRAM MACROS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort $macros]
if {[llength $macros] != 8} { error "report: [llength $macros] SRAM macros found, where 8 were expected" }

proc clock_pins {macro} {
  concat [get_pins -quiet $macro/A_CLK] [get_pins -quiet $macro/B_CLK]
}

set sram_clock_pins {}
foreach macro $macros {
  lappend sram_clock_pins {*}[require [clock_pins $macro] "clock pin on $macro"]
}
note "$mode mode, $corner: [llength $macros] SRAM macros, [llength $sram_clock_pins] SRAM clock pins,\
$unannotated unloaded drivers without parasitics"

# SLACK BY PATH GROUP
set text ""
foreach {title checks} {
  "Setup and recovery" {-max_delay -recovery}
  "Hold and removal" {-min_delay -removal}
} {
  with_output_to_variable table { report_check_types {*}$checks -digits 3 }
  set groups {}
  foreach line [split $table "\n"] {
    if {[regexp {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} { lappend groups "$group $slack" }
  }
  require $groups "path groups for [string tolower $title]"
  note "[string tolower $title] by path group: [join $groups {, }]"
  append text "$title, worst slack by path group\n$table\n"
}
with_output_to_variable totals {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
}
save groups "$text$totals"
foreach line [split $totals "\n"] {
  if {[regexp {^(worst slack|tns) } $line]} { note $line }
}

# WORST SETUP AND HOLD PATHS
# The ten worst endpoints over every path group, with the clock paths in full.
foreach {side name} {max setup min hold} {
  set ends [require [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] "$name paths"]
  set text ""
  foreach end [lrange $ends 0 9] {
    with_output_to_variable path {
      report_checks -path_delay $side -to [get_property $end endpoint] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    }
    append text $path
  }
  save $name $text
  set worst [lindex $ends 0]
  note [format "worst %s: %.3f ns at %s" $name [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# DESIGN RULES
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 10 -digits 3
}
save design_rules $text

set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
require $worst_slew_pin "input pin with a slew"
note [format "worst transition over all nets: %.3f ns at %s" $worst_slew $worst_slew_pin]

# CLOCKS
set text ""
set latency_rows [list [format "%-6s %-10s %6s %9s %8s %8s %9s %8s %8s" clock sinks count "early min" mean max \
  "late min" mean max]]
foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
  with_output_to_variable skew {
    report_clock_skew -setup -clock $clock -digits 3
    report_clock_skew -hold -clock $clock -digits 3
    report_clock_latency -clock $clock -digits 3
  }
  append text $skew

  # Macros and clock gates are no leaves of the tree, so the register figures leave them out.
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros || [get_property $cell is_clock_gate]} continue
    lappend registers $pin
  }
  set groups [list registers [require $registers "registers on $clock"]]
  if {$clock eq "clk"} { lappend groups SRAM $sram_clock_pins }
  foreach {sinks pins} $groups {
    set row [list $clock $sinks [llength $pins]]
    foreach side {min max} {
      set arrivals [lmap pin $pins { get_property $pin arrival_${side}_rise }]
      set least($clock,$sinks,$side) [tcl::mathfunc::min {*}$arrivals]
      set mean($clock,$sinks,$side) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set most($clock,$sinks,$side) [tcl::mathfunc::max {*}$arrivals]
      lappend row $least($clock,$sinks,$side) $mean($clock,$sinks,$side) $most($clock,$sinks,$side)
    }
    lappend latency_rows [format "%-6s %-10s %6d %9.3f %8.3f %8.3f %9.3f %8.3f %8.3f" {*}$row]
  }
  note [format "%s register latency (late): min %.3f, mean %.3f, max %.3f ns over %d registers; early mean %.3f ns" \
    $clock $least($clock,registers,max) $mean($clock,registers,max) $most($clock,registers,max) \
    [llength $registers] $mean($clock,registers,min)]
}
append text "\nClock arrival at the rising edge of the sinks (ns)\n" [join $latency_rows "\n"] "\n"

set offset [expr {$mean(clk,registers,max) - $mean(clk,SRAM,max)}]
set offset_early [expr {$mean(clk,registers,min) - $mean(clk,SRAM,min)}]
set branch [format "SRAM clock branch: %.3f ns ahead of the clk registers by the mean late arrivals, %.3f ns by the early ones" \
  $offset $offset_early]
save clocks "$text\n$branch\n"
note $branch

# SRAM PATHS
# Taken in function mode, at both corners. A read path starts at DOUT in the timer, so its clock to
# output is measured from the arrival at the clock pin.
if {$mode eq "func"} {
  set read_text ""
  set read_rows [list [format "%-30s %8s %8s %8s %8s %8s %9s  %s" macro slack clock "to DOUT" cells wires \
    "DOUT wire" endpoint]]
  set read_slacks {}
  set hold_text ""
  set hold_rows [list [format "%-30s %8s  %-16s %s" macro slack endpoint startpoint]]
  set hold_slacks {}
  foreach macro $macros {
    set clock_pins [clock_pins $macro]
    set outputs [require [get_pins -quiet $macro/*_DOUT*] "data outputs on $macro"]
    set end [lindex [require [find_timing_paths -path_delay max -from $clock_pins -through $outputs \
      -group_path_count 1 -endpoint_path_count 1] "read path from $macro"] 0]
    set points [get_property $end points]
    set dout [get_property [lindex $points 0] pin]
    set clock_pin [lindex $clock_pins [string match B_* [get_property $dout name]]]
    set launch [get_property $clock_pin arrival_max_rise]
    set previous [get_property [lindex $points 0] arrival]
    set to_output [expr {$previous - $launch}]
    set cells 0.0
    set wires 0.0
    foreach point [lrange $points 1 end] {
      set step [expr {[get_property $point arrival] - $previous}]
      set previous [get_property $point arrival]
      if {[get_property [get_property $point pin] direction] eq "input"} {
        set wires [expr {$wires + $step}]
      } else {
        set cells [expr {$cells + $step}]
      }
    }
    lappend read_slacks [get_property $end slack]
    lappend read_rows [format "%-30s %8.3f %8.3f %8.3f %8.3f %8.3f %7sum  %s" $macro [get_property $end slack] \
      $launch $to_output $cells $wires [microns [routed_length [get_nets -of_objects $dout]]] \
      [get_full_name [get_property $end endpoint]]]
    with_output_to_variable path {
      report_checks -path_delay max -from $clock_pins -through $outputs -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    }
    append read_text $path

    set inputs [lmap pin [get_pins -quiet $macro/* -filter "direction == input"] {
      if {[string match *CLK [get_property $pin name]]} continue
      set pin
    }]
    set end [lindex [require [find_timing_paths -path_delay min -to [require $inputs "inputs on $macro"] \
      -group_path_count 1 -endpoint_path_count 1] "hold check into $macro"] 0]
    lappend hold_slacks [get_property $end slack]
    lappend hold_rows [format "%-30s %8.3f  %-16s %s" $macro [get_property $end slack] \
      [get_property [get_property $end endpoint] name] [get_full_name [get_property $end startpoint]]]
    with_output_to_variable path {
      report_checks -path_delay min -to [get_property $end endpoint] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    }
    append hold_text $path
  }
  save sram_read "Worst read path of each SRAM from its clock pin through DOUT (ns, clock is the launch latency)\n[join $read_rows "\n"]\n\n$read_text"
  save sram_hold "Worst hold check at the inputs of each SRAM (ns)\n[join $hold_rows "\n"]\n\n$hold_text"
  note [format "SRAM read paths: worst slack %.3f ns, best %.3f ns over %d macros" \
    [tcl::mathfunc::min {*}$read_slacks] [tcl::mathfunc::max {*}$read_slacks] [llength $read_slacks]]
  note [format "SRAM input hold: worst slack %.3f ns, best %.3f ns over %d macros" \
    [tcl::mathfunc::min {*}$hold_slacks] [tcl::mathfunc::max {*}$hold_slacks] [llength $hold_slacks]]
}

# OPPOSITE-FIELD NETS
# Each field selects the opposite checker's vectors beside its banks, and those bits cross the block
# to the other direction's checker. The read leg runs from the field's registers to the checker's,
# the request leg from the checker's registers to the field's registers and SRAM inputs. The flat
# netlist keeps hierarchical names on registers only, so the nets of a leg are those common to the
# fanout of its start registers and the fanin of its end registers.
proc register_outputs {prefix} {
  lmap pin [all_registers -output_pins] {
    if {![string match $prefix.* [get_full_name $pin]]} continue
    set pin
  }
}

proc register_inputs {prefix} {
  lmap pin [all_registers -data_pins] {
    if {![string match $prefix.* [get_full_name $pin]] || [get_property $pin name] ne "D"} continue
    set pin
  }
}

proc bus_names {pins} {
  set names {}
  foreach pin $pins {
    dict incr names [regsub -all {\[\d+\]|\$_[A-Z0-9_]+_} [get_full_name $pin] ""]
  }
  lmap {name count} $names { string cat $name " ($count)" }
}

proc cone {sources sinks} {
  set ahead {}
  foreach pin [get_fanout -from $sources -flat] { dict set ahead [get_full_name $pin] 1 }
  set behind {}
  foreach pin [get_fanin -to $sinks -flat] { dict set behind [get_full_name $pin] $pin }
  set nets {}
  dict for {name pin} $behind {
    if {[get_property $pin direction] ne "output" || ![dict exists $ahead $name]} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set starts [lmap pin $sources { if {![dict exists $behind [get_full_name $pin]]} continue; set pin }]
  set ends [lmap pin $sinks { if {![dict exists $ahead [get_full_name $pin]]} continue; set pin }]
  list $nets $starts $ends
}

if {$mode eq "func"} {
  set text ""
  set long_length [ord::microns_to_dbu 300]
  set all_nets 0
  set all_repeaters 0
  set all_long 0
  set all_slew 0.0
  set all_slack inf
  set longest 0
  foreach {direction field checker} {fwd u_fwd_field u_bwd_checker bwd u_bwd_field u_fwd_checker} {
    set field_inputs {}
    foreach macro [require [lsearch -all -inline $macros $field.*] "SRAMs in $field"] {
      foreach pin [get_pins $macro/* -filter "direction == input"] {
        if {![string match *CLK [get_property $pin name]]} { lappend field_inputs $pin }
      }
    }
    set legs [list \
      read [require [register_outputs $field] "registers in $field"] \
        [require [register_inputs $checker] "registers in $checker"] \
      request [require [register_outputs $checker] "registers in $checker"] \
        [concat [require [register_inputs $field] "registers in $field"] $field_inputs]]
    foreach {leg sources sinks} $legs {
      lassign [cone $sources $sinks] nets starts ends
      require [dict keys $nets] "$leg nets between $field and $checker"
      set rows {}
      set repeaters 0
      set long 0
      set leg_slew 0.0
      set leg_slack inf
      dict for {name net} $nets {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell [get_cells -of_objects $driver]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set slew [tcl::mathfunc::max 0.0 {*}[lmap load $loads { get_property $load slew_max }]]
        set slack [get_property $driver slack_max]
        set length [routed_length $net]
        set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        incr repeaters $repeater
        incr long [expr {$length >= $long_length}]
        set leg_slew [expr {max($leg_slew, $slew)}]
        set leg_slack [expr {min($leg_slack, $slack)}]
        set longest [expr {max($longest, $length)}]
        lappend rows [list $length [format "%-44s %-40s %-20s %6d %8s %7.3f %8.3f %s" $name \
          [get_full_name $driver] [get_property $cell ref_name] [llength $loads] [microns $length] $slew $slack \
          [expr {$repeater ? "repeater" : ""}]]]
      }
      set figures [format "%d nets, %d repeaters, %d nets of 300 um or more, max transition %.3f ns, min setup slack %.3f ns" \
        [dict size $nets] $repeaters $long $leg_slew $leg_slack]
      note "opposite $direction $leg leg, $field and $checker: $figures"
      append text "[string toupper $leg] LEG, $field and $checker: $figures\n"
      append text "from [join [bus_names $starts] {, }]\n"
      append text "to [join [bus_names $ends] {, }]\n"
      append text [format "%-44s %-40s %-20s %6s %8s %7s %8s\n" net driver cell fanout length slew slack]
      foreach row [lsort -integer -decreasing -index 0 $rows] { append text [lindex $row 1] "\n" }
      append text "\n"
      incr all_nets [dict size $nets]
      incr all_repeaters $repeaters
      incr all_long $long
      set all_slew [expr {max($all_slew, $leg_slew)}]
      set all_slack [expr {min($all_slack, $leg_slack)}]
    }
  }
  set totals [format "opposite-field nets: %d nets, %d repeaters, %d nets of 300 um or more, longest %s um,\
max transition %.3f ns, min setup slack %.3f ns" $all_nets $all_repeaters $all_long [microns $longest] $all_slew $all_slack]
  note $totals
  save opposite_nets [format "%s\nworst transition over all nets: %.3f ns at %s\n\n%s\n%s\n\n%s" $totals $worst_slew \
    $worst_slew_pin "Lengths are routed (um), slews the worst at the loads and slacks the worst setup slack through" \
    "the driver (ns). Repeaters are buffers and inverters." $text]
}

# CONGESTION
# The usage by layer comes from the global route table in the flow's log, and the overflow that the
# repairs left from the markers of the last global route, which the database keeps.
if {[info exists ::env(GRT_LOG)]} {
  set log [open $::env(GRT_LOG)]
  set tables {}
  set table {}
  while {[gets $log line] >= 0} {
    if {[regexp {^Layer\s+Resource\s+Demand\s+Usage} $line]} {
      set table [list $line]
    } elseif {[llength $table]} {
      lappend table $line
      if {[regexp {^Total\s} $line]} {
        lappend tables [join $table "\n"]
        set table {}
      }
    }
  }
  close $log
  if {![llength $tables]} { error "report: $::env(GRT_LOG) holds no congestion table" }
  set table [lindex $tables end]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> usage horizontal vertical \
        overflow]} {
    error "report: the congestion table has no total line"
  }

  set markers {}
  set remaining 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {congestion:(\d+)} [$marker getComment] -> tracks]} {
          error "report: a congestion marker without its tracks: [$marker getComment]"
        }
        set box [$marker getBBox]
        lappend markers [format "%-22s %3d  (%.1f, %.1f) (%.1f, %.1f)  %s" [$kind getName] $tracks \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMax]] [$marker getComment]]
        incr remaining $tracks
      }
    }
  }
  with_output_to_variable lengths { report_wire_length -summary -detailed_route }
  save congestion [format "%s\n%s\n\n%s\n%s\n\n%s\n%s" "First global route of the flow" $table \
    "Overflow after the repairs: [llength $markers] markers, $remaining tracks (tracks, corners in um)" \
    [join $markers "\n"] "Routed wire by layer" $lengths]
  note "global route: usage $usage%, overflow $overflow tracks (worst edge $horizontal horizontal, $vertical vertical);\
after the repairs [llength $markers] markers, $remaining tracks"
}

set file [open [file join $report_dir ${mode}_${corner}_summary.txt] w]
puts $file [join $summary "\n"]
close $file
