# ==============================================================================
# layout_image.tcl   Picture of a placed level
# ==============================================================================

read_db $::env(BUILD_DIR)/6_detail_place.odb

# The display controls exist only in the GUI, which runs the view and closes.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution 0.1 $::env(BUILD_DIR)/reports/6_detail_place.png
} false
