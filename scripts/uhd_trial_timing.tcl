# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
# A database with its clock tree (SRAM_LEAD empty) is timed with propagated clocks, and port budgets
# then count from the built tree's mean arrival.
set built [expr {$::env(SRAM_LEAD) eq ""}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {$built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

# SRAM LEAD
# Before the tree every clock is ideal. The flow's SRAM branch clocks the macros ahead of the registers,
# so the macros' clock pins get that lead as a negative latency. Reads gain it and the macro inputs give
# it up, so each class is also timed at the end of the aimed range that is worse for it.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
set macro_clocks [get_pins -quiet [lmap name [dict keys $macros] { string cat $name /*_CLK }]]
if {[llength $macro_clocks] == 0} {
  error "trial timing: no macro clock pins"
}
lassign $::env(SRAM_LEAD) lead_low lead_middle lead_high

proc path_class {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string first / $start] >= 0 && [dict exists $::macros [regsub {/[^/]*$} $start {}]]} { return read }
  if {[string first / $end] >= 0 && [dict exists $::macros [regsub {/[^/]*$} $end {}]]} { return macro_input }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return port }
  if {[string match */RESET_B $end]} { return reset }
  return logic
}

proc cells_on {path_end} {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} { incr cells }
  }
  # the launching register's output is not a level of logic
  if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} { incr cells -1 }
  return $cells
}

# Worst path of every setup endpoint, by class: endpoints, failing endpoints, worst slack, total of the
# negative slacks, and the worst path.
proc census {lead} {
  if {$lead ne "built"} { set_clock_latency [expr {-$lead}] $::macro_clocks }
  set worst_of {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_of $end] || $slack < [lindex [dict get $worst_of $end] 0]} {
      dict set worst_of $end [list $slack $path_end]
    }
  }
  set classes {}
  foreach class {read macro_input logic port reset} {
    dict set classes $class [dict create endpoints 0 failing 0 worst Inf tns 0.0 start {} end {} cells 0]
  }
  dict for {endpoint entry} $worst_of {
    lassign $entry slack path_end
    set class [path_class $path_end]
    dict with classes $class {
      incr endpoints
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set cells [cells_on $path_end]
      }
    }
  }
  return $classes
}

set names {read "read paths" macro_input "macro inputs" logic "logic between registers" port "ports" reset "reset recovery"}

proc class_line {name figures} {
  dict with figures {
    if {$start eq {}} {
      return [format "%-26s %9d %8s %9s %9s" $name $endpoints - - -]
    }
    return [format "%-26s %9d %8d %9.3f %9.3f  %s -> %s, %d cells" $name $endpoints $failing $worst $tns \
      $start $end $cells]
  }
}

if {$built} {
  set lead_middle built
  note "TIMING AFTER THE TREE of $::env(DB), slow corner, [file tail $::env(SDC_FILE)], propagated clocks, placement parasitics"
} else {
  note "TRIAL TIMING of $::env(DB), slow corner, [file tail $::env(SDC_FILE)], placement parasitics"
}
note [format "%-26s %9s %8s %9s %9s  %s" class endpoints failing "worst ns" "TNS ns" "worst path"]
note [expr {$built ? "SRAM branch as built" : "SRAM lead $lead_middle ns"}]
set middle [census $lead_middle]
dict for {class name} $names {
  note [class_line $name [dict get $middle $class]]
}
set all_worst Inf
set all_tns 0.0
dict for {class figures} $middle {
  set all_worst [expr {min($all_worst, [dict get $figures worst])}]
  set all_tns [expr {$all_tns + [dict get $figures tns]}]
}
note [format "%-26s %9s %8s %9.3f %9.3f" "all setup endpoints" "" "" $all_worst $all_tns]

if {!$built} {
  note "SRAM lead $lead_low ns (reads' worse end)"
  set low [census $lead_low]
  note [class_line "read paths" [dict get $low read]]
  note "SRAM lead $lead_high ns (macro inputs' worse end)"
  set high [census $lead_high]
  note [class_line "macro inputs" [dict get $high macro_input]]
}

# WORST PATHS
# Each class's worst path in full, at the middle of the lead's range.
if {!$built} { set_clock_latency [expr {-$lead_middle}] $macro_clocks }
puts $report ""
proc pin_or_port {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  return [get_pins $name]
}
dict for {class name} $names {
  set start [dict get $middle $class start]
  if {$start eq {}} continue
  set end [dict get $middle $class end]
  tee -variable text -quiet "report_checks -from {[pin_or_port $start]} -to {[pin_or_port $end]} -path_delay max -digits 3 -fields {fanout cap slew} -format full"
  puts $report "== $name\n$text"
}
close $report
