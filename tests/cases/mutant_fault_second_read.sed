# ==============================================================================
# mutant_fault_second_read.sed   Data buffer not read for beat 1
# ==============================================================================
#
# unit: core_out
# task: bmc
# options: -G INVARIANTS=0 -G READS_KEPT=0
# expect: FAIL

s/^  assign read_valid    = grant_second || (grant_new && !granted_completion);$/  assign read_valid    = grant_new \&\& !granted_completion;/
