# Picture of the block, drawn offscreen from a DEF

source $::env(FLOW_DIR)/views.tcl
read_def $::env(PICTURE_DEF)

proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Wires only where the DEF is routed, and the supply straps left out so that the cells show
  if {!$::env(PICTURE_WIRES)} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width 800 $::env(PICTURE_FILE)
}
gui::show draw_layout false
