# ==============================================================================
# abstract.tcl   Partition LEF abstract for the top
# ==============================================================================

set build $::env(BUILD_DIR)

read_db $build/$::env(VIEW_DB)

# Every layer that the partition uses is blocked over its whole outline, so
# the top routes across it on M7 only.
write_abstract_lef -bloat_occupied_layers $build/rdu_part.lef
