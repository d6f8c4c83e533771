# ==============================================================================
# bench_take_whole.sed   Decision takes a register whole or not at all
# ==============================================================================
#
# unit: wb_table
# run: holds
# expect: not idle after

s/^    lane_taken   = lane_valid & ~lane_blocked & {LANES{room}};$/    lane_taken   = lane_valid \& {LANES{room \&\& !(|lane_waits)}};/
