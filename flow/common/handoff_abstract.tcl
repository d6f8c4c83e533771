# ==============================================================================
# handoff_abstract.tcl   LEF abstract of a level for the chip
# ==============================================================================

read_db $::env(BUILD_DIR)/final.odb

# Every layer that the level uses is blocked over its whole outline.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef
