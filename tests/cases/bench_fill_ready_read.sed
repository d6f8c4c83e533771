# ==============================================================================
# bench_fill_ready_read.sed   fill_ready low after every read fill
# ==============================================================================
#
# unit: tracker
# run: limits
# expect: fill_ready low with

s/^  assign fill_ready_read     = .*;$/  assign fill_ready_read     = 1'b0;/
