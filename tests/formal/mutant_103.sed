# ==============================================================================
# mutant_103.sed   grant_second stuck at 1 in the data buffer read enable
# ==============================================================================
#
# unit: core_out
# task: prove
# options:
# expect: PASS

s/^  assign read_valid    = grant_second || (grant_new && !granted_completion);$/  assign read_valid    = 1'b1 || (grant_new \&\& !granted_completion);/
