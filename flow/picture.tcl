# Picture of the placed block, drawn offscreen from the DEF

source $::env(FLOW_DIR)/views.tcl
read_def $::env(RESULTS)/placed.def

proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 800 $::env(REPORTS)/placed.png
}
gui::show draw_placement false
