# Setup and hold slack of every clock gate's enable at one corner, on a routed database with given
# parasitics and constraints, with the worst enable path of each kind written out.
# Environment: DB, LIB_FILES, SPEF, SDC, CORNER, REPORT.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { fail "$what: [lindex [split $message \n] 0]" }
}
foreach name {DB LIB_FILES SPEF SDC CORNER REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "environment: $name is not set" }
}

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

# ENABLES
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
if {[llength $gates] == 0} { fail "no clock gate in $::env(DB)" }

set report [open $::env(REPORT) w]
puts $report "Clock gate enables at $::env(CORNER), $::env(SDC)"
puts $report ""
puts $report [format "%-60s %10s %10s" "gate" "setup ns" "hold ns"]
set worst [dict create max "" min ""]
foreach gate [lsort $gates] {
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $gate]/GATE]
  if {$pin eq ""} { fail "no GATE pin on $gate" }
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { fail "$gate/GATE has no $side check" }
    lappend slacks [format "%10.3f" $slack]
    if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 1]} {
      dict set worst $side [list $gate $slack]
    }
  }
  puts $report [format "%-60s %s %s" $gate {*}$slacks]
}
puts $report ""
puts $report "gates [llength $gates], worst setup [lindex [dict get $worst max] 1] ns ([lindex [dict get $worst max] 0]),\
  worst hold [lindex [dict get $worst min] 1] ns ([lindex [dict get $worst min] 0])"
close $report

foreach side {max min} {
  set gate [lindex [dict get $worst $side] 0]
  tee -append -file $::env(REPORT) \
    "report_checks -path_delay $side -to [get_pins [string map {\[ \\\[ \] \\\]} $gate]/GATE] -fields {slew cap fanout} -digits 3"
}
puts "Clock gates: [llength $gates], worst setup [lindex [dict get $worst max] 1] ns, worst hold [lindex [dict get $worst min] 1] ns"
