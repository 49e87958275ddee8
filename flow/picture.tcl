# Picture of a layout from its DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_DENSITY)]} {
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  set width 2400
  if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
  }
  save_image -width $width $::env(PICTURE_PNG)
}

# The viewer opens offscreen, draws, and closes again
gui::show draw_picture false
