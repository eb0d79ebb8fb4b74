# OUTPUT
# Problems are collected and the session ends with one FAIL line for each. A problem that leaves
# nothing to measure ends it at once.
set report_lines {}
set problems {}

proc say {text} {
  lappend ::report_lines $text
  puts $text
}

proc finish {} {
  foreach problem $::problems { say "FAIL $problem" }
  if {![llength $::problems]} { say "PASS clock tree report, $::corner" }
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set file [open $::env(REPORT) w]
    puts $file [join $::report_lines "\n"]
    close $file
  }
  exit [expr {[llength $::problems] > 0}]
}

proc fail {text} {
  lappend ::problems $text
  finish
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { fail "$what: [lindex [split $message \n] 0]" }
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unnamed"}]
foreach name {DB SDC LIB_FILES CORNER REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "environment: $name is not set" }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} { fail "Liberty: $lib is not readable" }
  attempt "Liberty $lib" { read_liberty $lib }
}
if {![file readable $::env(DB)]} { fail "database: $::env(DB) is not readable" }
attempt "database $::env(DB)" { read_db $::env(DB) }
set block [ord::get_db_block]

# CONSTRAINTS
# The port budgets are taken before the parasitics are in, which leaves clock arrivals and power as
# they are.
if {![file readable $::env(SDC)]} { fail "constraints: $::env(SDC) is not readable" }
set ::clock_tree_built 1
attempt "constraints $::env(SDC)" { tee -variable constraint_messages "read_sdc $::env(SDC)" }
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|nothing is named} $line]} { lappend problems "constraints: [string trim $line]" }
}
set clocks [all_clocks]
if {![llength $clocks]} { fail "constraints: $::env(SDC) creates no clock" }
set propagated_by_sdc {}
foreach clock $clocks {
  if {[get_property $clock is_propagated]} {
    lappend propagated_by_sdc [get_name $clock]
  } else {
    set_propagated_clock $clock
  }
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} { fail "parasitics: $::env(SPEF) is not readable" }
  attempt "parasitics $::env(SPEF)" { tee -variable spef_messages "read_spef $::env(SPEF)" }
  set strays [regexp -all -line {has no (pin|node|net)|not found} $spef_messages]
  if {$strays} {
    fail "parasitics: $::env(SPEF) names pins, nodes or nets that this database lacks ($strays warnings)"
  }
  set parasitics "read from $::env(SPEF)"
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $annotation]} { fail "parasitics: no count of unannotated drivers" }
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} { dict set unannotated $name 1 }
  }
} else {
  if {[info exists ::env(SET_RC_TCL)] && $::env(SET_RC_TCL) ne ""} {
    set layer_rc $::env(SET_RC_TCL)
  } elseif {[info exists ::env(FLOW_HOME)]} {
    set layer_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  } else {
    fail "parasitics: neither SPEF nor SET_RC_TCL nor FLOW_HOME is set"
  }
  if {![file readable $layer_rc]} { fail "parasitics: $layer_rc is not readable" }
  attempt "layer RC $layer_rc" { source $layer_rc }
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  set source [expr {$guided ? "global_routing" : "placement"}]
  attempt "estimate from $source" { estimate_parasitics -$source }
  set parasitics "estimated from the [string map {_ { }} $source] with $layer_rc"
  set unannotated {}
}

# SINKS
# The register clock pins include those of the SRAMs, whose libraries model them as registers.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] $pin }
if {![dict size $register_clock_pins]} { fail "netlist: no register clock pins" }

proc clock_cell_kind {cell} {
  if {[get_property $cell is_clock_gate]} { return gate }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return ""
}

proc pin_location {pin} {
  set terminal [$::block findITerm [get_full_name $pin]]
  if {$terminal eq "NULL"} { set terminal [$::block findBTerm [get_full_name $pin]] }
  if {$terminal eq "NULL"} { fail "database: no terminal [get_full_name $pin]" }
  set box [$terminal getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK TRACE
# Each clock is followed from its source through buffers, inverters and the clock pins of clock gates,
# counting those cells as levels, until it reaches register clock pins. Any other load of a clock net
# ends the trace there and is listed.
set sinks {}
set gate_pins {}
set tree_cells {}
set tree_drivers {}
set other_loads {}
set longest_hop {0 {} {}}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set front {}
  foreach source [get_property $clock sources] { lappend front [list $source 0 {}] }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver levels gates
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      dict set tree_drivers [get_full_name $driver] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $register_clock_pins $load_name]} {
          dict lappend sinks $load_name [list $clock_name $levels $gates]
          continue
        }
        set cell [get_cells -of_objects $load]
        set kind [clock_cell_kind $cell]
        if {$kind eq "" || ($kind eq "gate" && ![get_property [get_property $load liberty_port] is_clock])} {
          dict lappend other_loads $load_name $clock_name
          continue
        }
        set cell_name [get_full_name $cell]
        if {[dict exists $tree_cells $cell_name]} {
          lappend problems "netlist: $cell_name is reached twice by the clocks"
          continue
        }
        dict set tree_cells $cell_name [list [get_property $cell ref_name] $clock_name $kind]
        set hop [pin_location $driver]
        lassign [pin_location $load] x y
        set distance [expr {abs([lindex $hop 0] - $x) + abs([lindex $hop 1] - $y)}]
        if {$distance > [lindex $longest_hop 0]} {
          set longest_hop [list $distance [get_full_name $driver] $load_name]
        }
        set cell_gates $gates
        if {$kind eq "gate"} {
          dict set gate_pins $load_name [list $clock_name $levels $gates]
          lappend cell_gates $cell_name
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [list $output [expr {$levels + 1}] $cell_gates]
        }
      }
    }
    set front $next
  }
}
if {![dict size $tree_cells]} { fail "netlist: no clock cells found behind the clock sources" }

# UNCLOCKED AND DOUBLY CLOCKED SINKS
set unclocked {}
dict for {name pin} $register_clock_pins {
  if {![dict exists $sinks $name]} {
    lappend unclocked $name
  } elseif {[llength [dict get $sinks $name]] > 1} {
    lappend problems "netlist: $name is reached by [llength [dict get $sinks $name]] clock paths"
  }
}
if {[llength $unclocked]} {
  lappend problems "sinks: [llength $unclocked] register clock pins are reached by no clock, such as\
[join [lrange [lsort $unclocked] 0 2] {, }]"
}

# LATENCY
# The arrival of the rising edge, less that at the clock's source, with the derates of the SDC.
proc latency {pin clock_name side} {
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  set source_arrival [get_property $source arrival_${side}_rise]
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  expr {$arrival - $source_arrival}
}

set stats {}
set members {}
set missing {}
proc member {name clock_name levels} {
  set late [latency [get_pins $name] $clock_name max]
  set early [latency [get_pins $name] $clock_name min]
  if {$late eq "" || $early eq ""} {
    dict lappend ::missing $clock_name $name
    return {}
  }
  list $name $late $levels $early
}

set sram_clocks {}
dict for {name paths} $sinks {
  lassign [lindex $paths 0] clock_name levels gates
  set entry [member $name $clock_name $levels]
  if {![llength $entry]} continue
  set cell [get_cells -of_objects [dict get $register_clock_pins $name]]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    dict lappend members "SRAM clock pins" $entry
    dict set sram_clocks $clock_name 1
    continue
  }
  dict lappend members "$clock_name registers" $entry
  dict lappend members "$clock_name [expr {[llength $gates] ? {gated} : {ungated}}] registers" $entry
}
dict for {name path} $gate_pins {
  lassign $path clock_name levels
  set entry [member $name $clock_name $levels]
  if {[llength $entry]} { dict lappend members "$clock_name clock gate pins" $entry }
}
dict for {clock_name names} $missing {
  lappend problems "arrival: [llength $names] sinks of $clock_name have no arrival of its rising edge, such as\
[join [lrange [lsort $names] 0 2] {, }]"
}

# The design's clocks: the core clock and the bus clock. Each must reach registers, and the core clock
# reaches gated and ungated ones and the SRAMs.
set core_clock clk
set bus_clock hclk
set required [list "$core_clock registers" "$core_clock ungated registers" "$core_clock gated registers" \
  "$core_clock clock gate pins" "$bus_clock registers" "SRAM clock pins"]
set order {}
foreach clock_name [concat $core_clock $bus_clock [lsort [lmap clock $clocks { get_name $clock }]]] {
  foreach group {registers "ungated registers" "gated registers" "clock gate pins"} {
    set group "$clock_name $group"
    if {$group ni $order && ($group in $required || [dict exists $members $group])} { lappend order $group }
  }
}
lappend order "SRAM clock pins"
foreach group $required {
  if {![dict exists $members $group]} { lappend problems "groups: $group is empty" }
}
if {[dict size $sram_clocks] > 1 || ([dict size $sram_clocks] == 1 && [dict keys $sram_clocks] ne $core_clock)} {
  lappend problems "groups: the SRAM clock pins are reached by [join [dict keys $sram_clocks] { and }],\
not by $core_clock alone"
}

# REPORT
say "Clock tree of [$block getName] at $corner"
say "database $::env(DB)"
say "constraints $::env(SDC), clocks [join [lmap clock $clocks { format {%s %.3f ns} [get_name $clock] \
  [get_property $clock period] }] {, }], propagated [expr {[llength $propagated_by_sdc] == [llength $clocks] ? \
  {by the SDC} : {here where the SDC did not}}]"
say "Liberty [join $::env(LIB_FILES) {, }]"
say "parasitics $parasitics"
say ""
say "Latency is the late arrival of the rising edge at the pin less that at the clock's source (ns),"
say "with the SDC's derates, and skew its spread. The early mean is given for comparison. Levels count"
say "buffers, inverters, delay cells and clock gates from the port."
say ""
say [format "%-28s %6s %8s %8s %8s %8s %8s %7s %7s" group count "" late "" "" early levels ""]
say [format "%-28s %6s %8s %8s %8s %8s %8s %7s %7s" "" "" min mean max skew mean min max]
set figures {}
set deepest_sinks {}
foreach group $order {
  if {![dict exists $members $group]} {
    say [format "%-28s %6d" $group 0]
    continue
  }
  set times [lmap member [dict get $members $group] { lindex $member 1 }]
  set levels [lmap member [dict get $members $group] { lindex $member 2 }]
  set count [llength $times]
  set early_mean [expr {[tcl::mathop::+ {*}[lmap member [dict get $members $group] { lindex $member 3 }]] / $count}]
  set least [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set most [tcl::mathfunc::max {*}$times]
  set fewest [tcl::mathfunc::min {*}$levels]
  set deepest [tcl::mathfunc::max {*}$levels]
  say [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %7d %7d" $group $count $least $mean $most \
    [expr {$most - $least}] $early_mean $fewest $deepest]
  set key [string map {" " _} [string map {"SRAM clock" sram "clock gate" gate} $group]]
  dict set stats $group [list $least $mean $most]
  set deepest_sink [lindex [lsort -integer -decreasing -index 2 [lsort -index 0 [dict get $members $group]]] 0]
  lappend deepest_sinks [format "%-28s %s (%d levels)" $group [lindex $deepest_sink 0] [lindex $deepest_sink 2]]
  lappend figures ${key}_count $count ${key}_min_ns [format %.3f $least] ${key}_mean_ns \
    [format %.3f $mean] ${key}_max_ns [format %.3f $most] ${key}_skew_ns [format %.3f [expr {$most - $least}]] \
    ${key}_early_mean_ns [format %.3f $early_mean] ${key}_levels_min $fewest ${key}_levels_max $deepest
}

say ""
say "Deepest sink of each group"
foreach line $deepest_sinks { say $line }

# SRAM LEAD
if {[dict exists $stats "$core_clock registers"] && [dict exists $stats "SRAM clock pins"]} {
  set register_mean [lindex [dict get $stats "$core_clock registers"] 1]
  lassign [dict get $stats "SRAM clock pins"] sram_least sram_mean sram_most
  set lead [expr {$register_mean - $sram_mean}]
  set lead_most [expr {$register_mean - $sram_least}]
  set lead_least [expr {$register_mean - $sram_most}]
  say ""
  say [format "SRAM lead: the %s registers' mean is %.3f ns behind the SRAM pins' mean, %.3f ns behind the\
latest SRAM pin and %.3f ns behind the earliest" $core_clock $lead $lead_least $lead_most]
  lappend figures sram_lead_mean_ns [format %.3f $lead] sram_lead_min_ns [format %.3f $lead_least] \
    sram_lead_max_ns [format %.3f $lead_most]
}
foreach group [concat {"SRAM clock pins"} [lsearch -all -inline $order "* clock gate pins"]] {
  if {![dict exists $members $group]} continue
  say ""
  say [format "%-44s %8s %7s" $group latency levels]
  foreach member [lsort -index 0 [dict get $members $group]] {
    say [format "%-44s %8.3f %7d" {*}[lrange $member 0 2]]
  }
}

# TREE CELLS
set cell_counts {}
set cell_areas {}
set cell_kinds {}
dict for {name cell} $tree_cells {
  lassign $cell master_name clock_name kind
  set master [[$block findInst $name] getMaster]
  dict incr cell_counts $master_name,$clock_name
  set width [ord::dbu_to_microns [$master getWidth]]
  dict set cell_areas $master_name [expr {$width * [ord::dbu_to_microns [$master getHeight]]}]
  dict set cell_kinds $master_name $kind
}
say ""
say [format "%-24s %-9s %-6s %7s %12s" "clock cell" kind clock count "area (um2)"]
set total_count 0
set total_area 0.0
foreach key [lsort [dict keys $cell_counts]] {
  lassign [split $key ,] master_name clock_name
  set count [dict get $cell_counts $key]
  set area [expr {$count * [dict get $cell_areas $master_name]}]
  say [format "%-24s %-9s %-6s %7d %12.1f" $master_name [dict get $cell_kinds $master_name] $clock_name $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
say [format "%-24s %-9s %-6s %7d %12.1f" total "" "" $total_count $total_area]
lassign $longest_hop distance from to
say [format "Longest hop into a clock cell: %.1f um from %s to %s (pin to pin, Manhattan)" \
  [ord::dbu_to_microns $distance] $from $to]
lappend figures tree_cells $total_count tree_area_um2 [format %.1f $total_area] \
  tree_longest_hop_um [format %.1f [ord::dbu_to_microns $distance]]

if {[dict size $other_loads]} {
  say ""
  say "Other loads of clock nets, where the trace stops: [dict size $other_loads]"
  foreach name [lsort [dict keys $other_loads]] { say "  $name ([join [dict get $other_loads $name] {, }])" }
}

# PARASITICS OF THE TREE
# A SPEF of another layout leaves clock nets without parasitics.
set bare [lmap name [dict keys $tree_drivers] { if {![dict exists $unannotated $name]} continue; set name }]
if {[llength $bare]} {
  lappend problems "parasitics: [llength $bare] clock nets have no parasitics, such as [lindex $bare 0]"
}

# CLOCK POWER
# No activity file is read, so the clock ports toggle at their SDC periods and the tool's default input
# activity is propagated through the logic and the clock gates.
attempt "power" { with_output_to_variable power { report_power -digits 6 } }
if {![regexp -nocase {\(watts\)} $power]} { fail "power: report_power gives no unit of watts" }
set number {([-+0-9.eE]+)}
if {![regexp -line "^Clock\\s+$number\\s+$number\\s+$number\\s+$number" $power -> internal switching leakage total]
    || ![string is double -strict $total]} {
  fail "power: no Clock row in report_power"
}
if {![regexp -line "^Total\\s+$number\\s+$number\\s+$number\\s+$number" $power -> - - - design_total]} {
  fail "power: no Total row in report_power"
}
say ""
say [format "Clock power at %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f) of %.3f mW in all" \
  $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {$design_total * 1e3}]]
say "Activity: no VCD or SAIF is read. Each clock port toggles twice a period of its clock,"
set data_port ""
foreach port [all_inputs] {
  if {![get_property $port is_clock]} {
    set data_port $port
    break
  }
}
if {$data_port ne ""} {
  lassign [get_property $data_port activity] density duty origin
  say [format "data inputs take %.4g transitions/s at duty %.2f (%s, as at %s), propagated through the logic," \
    $density $duty $origin [get_full_name $data_port]]
}
say "the clock gates' outputs take what propagates through their cells:"
foreach name [lsort [dict keys $gate_pins]] {
  set cell [get_cells -of_objects [get_pins $name]]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    lassign [get_property $output activity] density duty origin
    say [format "  %s %.4g transitions/s at duty %.3f (%s)" [get_full_name $output] $density $duty $origin]
  }
}
lappend figures clock_power_mw [format %.3f [expr {$total * 1e3}]] \
  clock_internal_power_mw [format %.3f [expr {$internal * 1e3}]] \
  clock_switching_power_mw [format %.3f [expr {$switching * 1e3}]] \
  total_power_mw [format %.3f [expr {$design_total * 1e3}]]

# FIGURES
say ""
foreach {name value} $figures { say "figure $corner $name $value" }
finish
