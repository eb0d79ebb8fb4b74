# LAYOUT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# CHANGED NETS
# Each net that the change made or rerouted is highlighted in the first group. Highlights are drawn
# only in the viewer, so this script runs with the viewer started and then leaves.
foreach name $::env(NETS) {
  select -type Net -name $name -highlight 0
}

# IMAGE
# The window around the change, with only the highlighted nets drawn over the cells.
set area $::env(AREA)
save_image -area $area -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
exit
