source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $RESULTS_DIR/place/$DESIGN_NAME.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
set image_file $root/doc/layout.png
if {[info exists ::env(IMAGE_FILE)]} {
  set image_file $::env(IMAGE_FILE)
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $def_file

# cells, macros and the met5 straps only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1200 $image_file
