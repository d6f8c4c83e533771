# ==============================================================================
# bench_completion_past_slot.sed   Completion ignores the drain slot
# ==============================================================================
#
# unit: wb_table
# run: holds
# expect: decision case 4

s/^      may_fill\[k\] = release_busy || slot_valid;$/      may_fill[k] = release_busy;/
