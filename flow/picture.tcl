# Layout picture from a DEF

source flow/settings.tcl
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, without the grid
proc save_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3.5 [file normalize $::env(PICTURE_PNG)]
}
gui::show save_picture false
