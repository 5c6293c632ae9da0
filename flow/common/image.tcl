read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Display controls only work inside the GUI, which is started offscreen
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$height / 1200}] $::env(IMAGE)
}
gui::show save_picture false
