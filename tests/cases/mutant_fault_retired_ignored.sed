# ==============================================================================
# mutant_fault_retired_ignored.sed   Retirement ahead of the read ignored
# ==============================================================================
#
# unit: wb_table
# task: prove
# options: -G INVARIANTS=0
# expect: FAIL

s/^    held_hit  = line_match & ~retired_early;$/    held_hit  = line_match;/
