# DESIGN
read_db $::env(DB)
source $::env(FASTROUTE_TCL)

# TRIAL GLOBAL ROUTE
# Allowed to overflow, so that an arrangement's congestion shows as overflow rather than as a failure.
# The guides go to the region census, which counts the wires across each region.
tee -variable routing "global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose"
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> resource demand usage \
      horizontal vertical overflow]} {
  error "trial route: the global route gave no congestion table"
}
write_guides $::env(GUIDES)
set layers {}
foreach line [split $routing "\n"] {
  if {[regexp {^(Metal\d)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand layer_usage h v layer_overflow]} {
    lappend layers "$layer $layer_usage% ($layer_overflow)"
  }
}
puts "Trial route: usage $usage%, overflow $overflow tracks (worst edge $horizontal horizontal, $vertical vertical); [join $layers {, }]"
if {![regexp {Total wirelength: (\d+) um} $routing -> wirelength]} {
  error "trial route: the global route gave no wirelength"
}
puts "Trial route: wirelength $wirelength um"
