# ==============================================================================
# mutant_fault_notice_line.sed   Mutant 18 with notices on any line
# ==============================================================================
#
# unit: wb_table
# task: bmc
# options: -G ENVIRONMENT=0 -G INVARIANTS=0 -G ONE_MATCH=1
# expect: FAIL

s/^      held_first\[e\] = held_hit\[e\] && !(|(held_hit & ((WB_DEPTH'(1) << e) - WB_DEPTH'(1))));$/      held_first[e] = held_hit[e] \&\& 1'b1;/
