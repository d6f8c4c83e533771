# ==============================================================================
# clock_cells_image.tcl   Picture of a window with the clock cells lit
# ==============================================================================

# DB, AREA ("x0 y0 x1 y1" in um) and OUT come from the environment. Cells that
# drive a clock net are highlighted over the placed cells and the straps.
read_db $::env(DB)

set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells [$inst getName]
      break
    }
  }
}
puts "clock cells: [llength $clock_cells]"

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  foreach name $clock_cells {
    gui::highlight_inst $name 0
  }
  save_image -area $::env(AREA) -resolution 0.07 $::env(OUT)
} false
