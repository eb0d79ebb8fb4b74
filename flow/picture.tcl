# LAYOUT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# IMAGE
# At 800 pixels the rails and straps would hide the cells, so the supply nets are left out.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  $::env(IMAGE)
