# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
tee -variable constraint_messages "read_sdc $::env(SDC_FILE)"
source $::env(PLATFORM_DIR)/setRC.tcl

set report [open $::env(REPORT) w]
set misses {}
proc note {text} {
  puts $::report $text
  puts $text
}

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
note [format "placed cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
note [format "placed utilization %.1f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout)}]]

# GLOBAL PLACEMENT
# The placer's last density overflow, and the slack that the scan hook reported after global placement.
set log [open $::env(GLOBAL_PLACE_LOG)]
set overflow ""
set slack_lines {}
while {[gets $log line] >= 0} {
  if {[regexp {Final overflow:\s*([0-9.]+)} $line -> value]} { set overflow $value }
  if {[regexp {^(worst slack|tns) } $line]} { lappend slack_lines $line }
}
close $log
if {$overflow eq "" || [llength $slack_lines] < 2} {
  error "report: the global placement log has no overflow or slack"
}
note "global placement: density overflow $overflow, [join $slack_lines {, }]"

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
tee -variable worst -quiet "report_worst_slack -max -digits 3"
tee -variable total -quiet "report_tns -digits 3"
note "after placement: [string trim $worst], [string trim $total]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3

# ROUTING ESTIMATE
# A trial global route, allowed to overflow, gives the congestion that the placement leaves.
source [file join [file dirname [info script]] fastroute.tcl]
set congestion_file [file rootname $::env(REPORT)]_congestion.rpt
tee -variable routing "global_route -allow_congestion -congestion_report_file $congestion_file -verbose"
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> resource demand usage \
      horizontal vertical overflow]} {
  error "report: the trial global route gave no congestion table"
}
note "trial global route: usage $usage%, overflow $overflow tracks (worst edge $horizontal horizontal, $vertical vertical)"

# FLOW CHECKS
# The placed design stops the flow if the SDC names an object that does not exist, an endpoint is
# left unconstrained, a macro is placed illegally or a supply pin is left unconnected.
foreach line [split $constraint_messages "\n"] {
  if {[regexp {not found|nothing is named} $line]} { lappend misses "constraint: [string trim $line]" }
}

tee -variable unconstrained -quiet "check_setup -verbose -unconstrained_endpoints"
foreach line [split [string trim $unconstrained] "\n"] {
  if {$line ne ""} { lappend misses "unconstrained: [string trim $line]" }
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend misses "macro: $name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misses "macro: $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend misses "macro: $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach miss [lrange $misses 0 19] {
  note "FAIL $miss"
}
if {[llength $misses] > 20} {
  note "FAIL and [expr {[llength $misses] - 20}] more"
}
close $report
if {[llength $misses]} {
  error "report: [llength $misses] flow checks failed"
}
