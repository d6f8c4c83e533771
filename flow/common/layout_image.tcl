# ==============================================================================
# layout_image.tcl   Picture of a placed or routed level
# ==============================================================================

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_detail_place"}]
read_db $::env(BUILD_DIR)/$stage.odb

# The display controls exist only in the GUI, which runs the view and closes.
# A routed level shows its signal routing, with fillers and supply nets off.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  if {$stage ne "6_detail_place"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  save_image -resolution 0.1 $::env(BUILD_DIR)/reports/$stage.png
} false
