set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "corner"}]
set trees {scan_en test_mode}

proc fail {message} {
  puts "FAIL $::corner: $message"
  exit 1
}

# Runs a step with its messages kept, so that an error or warning in them ends the check.
proc step {what command} {
  set ::messages ""
  set failed [catch { tee -quiet -variable ::messages $command } message]
  foreach line [split $::messages "\n"] {
    if {[regexp {^\[(ERROR|WARNING)|^Error|^Warning} $line]} { fail "$what: [string trim $line]" }
  }
  if {$failed} { fail "$what: $message" }
}

foreach name {SPEF_FILE LIB_FILES SDC_FILE CORNER MAX_TRANSITION REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
set limit $::env(MAX_TRANSITION)
if {![string is double -strict $limit] || $limit <= 0} { fail "limit '$limit' is no transition in ns" }
foreach file [concat $::env(SPEF_FILE) $::env(SDC_FILE) $::env(LIB_FILES)] {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  step "Liberty $lib" "read_liberty $lib"
}

# LAYOUT
if {[info exists ::env(FINAL_DB)] && $::env(FINAL_DB) ne ""} {
  if {![file readable $::env(FINAL_DB)]} { fail "$::env(FINAL_DB) is missing" }
  step "database $::env(FINAL_DB)" "read_db $::env(FINAL_DB)"
} elseif {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
  if {![file readable $::env(DEF_FILE)]} { fail "$::env(DEF_FILE) is missing" }
  if {![info exists ::env(LEF_FILES)] || [llength $::env(LEF_FILES)] == 0} { fail "LEF_FILES is not set" }
  foreach lef $::env(LEF_FILES) {
    step "LEF $lef" "read_lef $lef"
  }
  step "DEF $::env(DEF_FILE)" "read_def $::env(DEF_FILE)"
} else {
  fail "neither FINAL_DB nor DEF_FILE is set"
}

# CONSTRAINTS AND PARASITICS
# The port budgets count from the mean clock arrival of the built tree, so the parasitics are read ahead
# of the constraints. They are read once more afterwards, because the timer keeps the reduced models that
# it made for those arrivals.
step "SPEF $::env(SPEF_FILE)" "read_spef $::env(SPEF_FILE)"
set ::clock_tree_built 1
step "constraints $::env(SDC_FILE)" "read_sdc $::env(SDC_FILE)"
foreach port $trees {
  if {[get_ports -quiet $port] eq ""} { fail "$port: no such port" }
}
step "case analysis" [list unset_case_analysis [get_ports $trees]]
step "clocks" [list set_propagated_clock [all_clocks]]
step "SPEF $::env(SPEF_FILE)" "read_spef $::env(SPEF_FILE)"

# TREES
# Each tree is followed from its port through buffers and inverters. Every other input pin on it is a
# load, except for antenna diodes, which are counted apart. The transition is taken at every pin of every
# net in the tree. A pin that is still constant shows a transition all the same, so it fails the tree.
proc buffering {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} { return port }
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}

proc trace {port} {
  set root [get_nets -quiet -of_objects [get_ports $port]]
  if {$root eq ""} { error "the port drives no net" }
  set queue [list $root]
  set seen [dict create [get_full_name $root] 1]
  set rows {}
  set loads {}
  set diodes 0
  set unannotated {}
  set untimed {}
  set tree_worst -1.0
  set tree_pin ""
  set tree_net ""

  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins [get_pins -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$net eq $root} {
      set drivers [list [sta::get_port_pin [get_ports $port]]]
      set pins [concat $drivers $pins]
    }
    if {[llength $drivers] != 1} { error "net [get_full_name $net] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} { lappend unannotated [get_full_name $net] }

    set net_loads 0
    set worst -1.0
    set worst_pin ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {[sta::pin_sim_logic_value $pin] in {0 1} || ![string is double -strict $slew] || $slew <= 0.0} {
        lappend untimed [get_full_name $pin]
      } elseif {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$pin eq $driver || [get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[buffering $cell]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend queue $next
          }
        }
      } elseif {[llength [get_pins -of_objects $cell -filter "direction == output"]]} {
        incr net_loads
        dict incr loads [cell_name $pin]/[get_property $pin lib_pin_name]
      } else {
        incr diodes
      }
    }
    foreach output [get_ports -quiet -of_objects $net -filter "direction == output"] {
      incr net_loads
      dict incr loads port
    }

    lappend rows [list [get_full_name $net] [get_full_name $driver] [cell_name $driver] $net_loads $worst $worst_pin]
    if {$worst > $tree_worst} {
      set tree_worst $worst
      set tree_pin $worst_pin
      set tree_net [get_full_name $net]
    }
  }
  dict create rows $rows loads $loads diodes $diodes unannotated $unannotated untimed $untimed \
    worst $tree_worst pin $tree_pin net $tree_net
}

# REPORT
file mkdir $::env(REPORT_DIR)
set failed 0
foreach port $trees {
  if {[catch { trace $port } tree]} { fail "$port: the trace stopped: $tree" }
  set rows [dict get $tree rows]
  set loads [dict get $tree loads]
  set load_count [tcl::mathop::+ 0 {*}[dict values $loads]]

  set report [open [file join $::env(REPORT_DIR) ${corner}_$port.rpt] w]
  set diodes [dict get $tree diodes]
  set summary "[llength $rows] nets, $load_count loads ([join [lmap {kind count} $loads { list $kind $count }] {, }])\
and $diodes antenna [expr {$diodes == 1 ? "diode" : "diodes"}]"
  puts $report "$port tree at $corner: $summary"
  puts $report [format "%-40s %-40s %-16s %6s %10s  %s" net driver cell loads transition pin]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    puts $report [format "%-40s %-40s %-16s %6d %10.3f  %s" {*}$row]
  }
  close $report

  puts "$port at $corner: $summary"
  set problems {}
  set unannotated [dict get $tree unannotated]
  if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] of [llength $rows] nets without parasitics (first [lindex $unannotated 0])"
  }
  set untimed [dict get $tree untimed]
  if {[llength $untimed]} {
    lappend problems "[llength $untimed] pins constant or without transition (first [lindex $untimed 0])"
  }
  if {$load_count == 0} { lappend problems "no loads" }
  set worst [dict get $tree worst]
  if {$worst < 0.0} {
    set figure "no transition"
  } else {
    set figure [format "worst transition %.3f ns at %s (net %s)" $worst [dict get $tree pin] [dict get $tree net]]
    if {$worst > $limit} { lappend problems "over the limit" }
  }
  set line [format "%s at %s: %d nets, %d loads, %s, limit %.3f ns" $port $corner [llength $rows] $load_count \
    $figure $limit]
  if {[llength $problems]} {
    set failed 1
    puts "FAIL $line, [join $problems {, }]"
  } else {
    puts "PASS $line"
  }
}
exit $failed
