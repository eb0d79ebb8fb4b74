# LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set report [open $::env(REPORT) w]

# ENDPOINTS
# The class registers' D pins: setup at the slow corner, hold at the fast one.
foreach name $::env(ENDPOINTS) {
  set pin [get_pins $name]
  if {$pin eq ""} { error "changed paths: no pin $name" }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts $report [format "endpoint %s setup %.3f hold %.3f" $name $setup $hold]
}

# NETS
# The worst transition on each changed net that exists in this layout.
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "net $name absent"
    continue
  }
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  puts $report [format "net %s transition %.3f" $name $worst]
}
close $report
