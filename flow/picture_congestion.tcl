# LAYOUT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# MARKERS
# Every global-route edge over its adjusted capacity is outlined, from the router's congestion report.
set report [open $::env(MARKERS)]
set markers 0
while {[gets $report line] >= 0} {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  incr markers
  gui::add_ruler $x0 $y0 $x1 $y0 "" marker${markers}_bottom
  gui::add_ruler $x1 $y0 $x1 $y1 "" marker${markers}_right
  gui::add_ruler $x1 $y1 $x0 $y1 "" marker${markers}_top
  gui::add_ruler $x0 $y1 $x0 $y0 "" marker${markers}_left
}
close $report
puts "Congestion picture: $markers markers"

# IMAGE
# Rulers are drawn only in the viewer, so this script runs with the viewer started and then leaves.
set die [[ord::get_db_block] getDieArea]
save_image -width 800 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} $::env(IMAGE)
exit
