# ==============================================================================
# bench_read_after_splice.sed   Read ignores a splice earlier in its cycle
# ==============================================================================
#
# unit: wb_table
# run: holds
# expect: decision case 2

s/^      release_early = release_early || (lane_before_read\[k\] && .*;$/      release_early = release_early;/
