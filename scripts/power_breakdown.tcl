# Writes, for a routed database with given parasitics and constraints at one corner, each instance's
# worst setup slack over its output pins and, for the cells of the clock network, their level below
# the clock port. scripts/power_breakdown.py joins it with the sign-off command's power and activity.
# Environment: DB, LIB_FILES, SPEF, SDC, CLOCK_PORTS, TABLE.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { fail "$what: [lindex [split $message \n] 0]" }
}
foreach name {DB LIB_FILES SPEF SDC CLOCK_PORTS TABLE} {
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

# CLOCK NETWORK
# Buffers, inverters and clock gates reached from the clock port through their clock or data input,
# level 1 being the first cell below the port. Registers and macros end the walk.
set block [ord::get_db_block]
array set level {}
array set tree {}
set front {}
foreach name $::env(CLOCK_PORTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { fail "no port $name" }
  lappend front [list [$port getNet] 0 $name]
}
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net depth root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
      set name [$inst getName]
      if {[info exists level($name)]} continue
      if {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set level($name) [expr {$depth + 1}]
      set tree($name) $root
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] [expr {$depth + 1}] $root] }
      }
    }
  }
  set front $next
}
if {[array size level] == 0} { fail "no clock network cell below $::env(CLOCK_PORTS)" }

# TABLE
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tslack_ns\tclock\tclock_level"
set count 0
set timed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} { fail "no timing pin for $name/[[$iterm getMTerm] getName]" }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} { incr timed }
  set depth [expr {[info exists level($name)] ? $level($name) : ""}]
  set root [expr {[info exists tree($name)] ? $tree($name) : ""}]
  puts $table [join [list $name $master $worst $root $depth] \t]
  incr count
}
close $table
puts "Instances: $count, with a timed output: $timed, clock network cells: [array size level]"
