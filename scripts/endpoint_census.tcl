# ENDPOINT CENSUS
# Times a routed database with given parasitics and constraints at one corner, and counts the setup
# endpoints under a slack bound by unit and path kind, with the worst paths of each kind listed.
# Environment: DB, LIB_FILES, SPEF, SDC, REPORT; SLACK_MAX (default 0), PATHS (worst paths to list, default 12).
# A missing input, a constraint that names nothing or a path that fits no kind fails the run.

set problems {}
proc fail {text} {
  puts "FAIL $text"
  exit 1
}
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { fail "$what: [lindex [split $message \n] 0]" }
}
foreach name {DB LIB_FILES SPEF SDC REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "environment: $name is not set" }
}
set slack_max [expr {[info exists ::env(SLACK_MAX)] && $::env(SLACK_MAX) ne "" ? $::env(SLACK_MAX) : 0.0}]
set path_count [expr {[info exists ::env(PATHS)] && $::env(PATHS) ne "" ? $::env(PATHS) : 12}]

# DESIGN
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} { fail "Liberty: $lib is not readable" }
  attempt "Liberty $lib" { read_liberty $lib }
}
foreach file [list $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "input: $file is not readable" }
}
attempt "database" { read_db $::env(DB) }
set ::clock_tree_built 1
attempt "constraints" { tee -variable constraint_messages "read_sdc $::env(SDC)" }
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|nothing is named} $line]} { fail "constraints: [string trim $line]" }
}
set_propagated_clock [all_clocks]
attempt "parasitics" { tee -variable spef_messages "read_spef $::env(SPEF)" }
foreach line [split $spef_messages "\n"] {
  if {[regexp {not found|ERROR} $line]} { fail "parasitics: [string trim $line]" }
}

# KINDS
# A path is sorted by its ends: a port at either end, then an SRAM at the start (read) or at the end
# (address, data, enables), then the unit of the capturing register.
proc pin_name {pin} { return [get_full_name $pin] }
proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} { fail "no instance for [get_full_name $pin]" }
  return [[$inst getMaster] isBlock]
}
proc unit_of {name} {
  if {[regexp {^u_(fwd|bwd)_(checker|projector)[./]u_upconv[./]} $name]} { return "upconverter" }
  if {[regexp {^u_(fwd|bwd)_checker[./]} $name]} { return "checker" }
  if {[regexp {^u_(fwd|bwd)_(projector|hitmap)[./]} $name]} { return "projector and merge" }
  if {[regexp {^u_(classifier|out)[./]} $name]} { return "classifier" }
  if {[regexp {^u_(fwd|bwd)_(writer|field)[./]} $name]} { return "field writer and memory" }
  if {[regexp {^u_(ahb_regs|frame_ctrl|rst_sync|cg_fwd|cg_bwd)[./]} $name]} { return "control" }
  return ""
}
proc kind_of {start end} {
  if {[get_property $start is_port] || [get_property $end is_port]} { return "ports" }
  if {[is_macro_pin $start]} { return "SRAM read" }
  if {[is_macro_pin $end]} { return "SRAM input" }
  return [unit_of [get_full_name $end]]
}

# CENSUS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set kinds {"SRAM read" "SRAM input" "checker" "upconverter" "projector and merge" "classifier" \
  "field writer and memory" "control" "ports"}
foreach kind $kinds { set count($kind) 0; set worst($kind) ""; set listed($kind) {} }
set units {}
set total 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set kind [kind_of $start $end]
  if {$kind eq ""} { fail "path from [pin_name $start] to [pin_name $end] fits no kind" }
  incr total
  incr count($kind)
  if {$worst($kind) eq "" || $slack < $worst($kind)} { set worst($kind) $slack }
  if {[llength $listed($kind)] < 3} {
    lappend listed($kind) [format "%8.3f  %s -> %s" $slack [pin_name $start] [pin_name $end]]
  }
  set side [lindex [split [get_full_name $end] ./] 0]
  if {![info exists by_unit($side)]} { set by_unit($side) 0; lappend units $side }
  incr by_unit($side)
}

set out [open $::env(REPORT) w]
proc say {text} { puts $text; puts $::out $text }
say "Endpoint census: setup endpoints with slack under [format %.3f $slack_max] ns"
say "database $::env(DB)"
say "parasitics $::env(SPEF)"
say "constraints $::env(SDC)"
say ""
say [format "%-26s %9s %10s" "kind" "endpoints" "worst ns"]
foreach kind $kinds {
  say [format "%-26s %9d %10s" $kind $count($kind) [expr {$worst($kind) eq "" ? "-" : [format %.3f $worst($kind)]}]]
}
say [format "%-26s %9d" "total" $total]
say ""
say "By capturing instance at the top (an SRAM or port end counted where it ends):"
foreach side [lsort $units] { say [format "  %-30s %7d" $side $by_unit($side)] }
say ""
say "Worst three of each kind:"
foreach kind $kinds {
  if {![llength $listed($kind)]} { continue }
  say "  $kind"
  foreach line $listed($kind) { say "  $line" }
}
say ""
say "Worst paths:"
close $out
set out [open $::env(REPORT) a]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 -format full_clock_expanded > $::env(REPORT).paths
set paths_file [open $::env(REPORT).paths r]
puts $out [read $paths_file]
close $paths_file
file delete $::env(REPORT).paths
close $out
puts "census: $total endpoints under [format %.3f $slack_max] ns"
exit 0
