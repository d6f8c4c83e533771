# ==============================================================================
# bench_notice_wait_line.sed   Line bit 23 flipped in a waiting notice
# ==============================================================================
#
# unit: tracker
# run: limits
# expect: delivered while writeback

s/^      \.when_low  (notice_skid_idle\[k\]),$/      .when_low  (notice_skid_idle[k] ^ ($bits(notice_t)'(k == 0) << 23)),/
