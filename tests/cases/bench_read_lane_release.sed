# ==============================================================================
# bench_read_lane_release.sed   Read behind any lane joins the release list
# ==============================================================================
#
# unit: wb_table
# run: latency
# expect: behind a completion

s/^      release_early = release_early || (lane_before_read\[k\] && (|(lane_retires\[k\] & entry_held)));$/      release_early = release_early || (lane_before_read[k] || (|(lane_retires[k] \& entry_held)));/
