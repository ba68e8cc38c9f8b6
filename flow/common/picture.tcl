# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Display controls are set through save_image, since the viewer ignores
# set_display_controls without its window. Port markers and the supply grid
# are left out: at the top they hid the cells in the bands.
set width 2400
if { [info exists ::env(PICTURE_WIDTH)] } {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {"Shape Types/Pins" false} \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  $::env(PICTURE)
