# ==============================================================================
# mutant_29.sed   Lower matches of held_first stuck at 0, every entry
# ==============================================================================
#
# unit: wb_table
# task: prove
# options: -G ONE_MATCH=1
# expect: PASS

s/^      held_first\[e\] = held_hit\[e\] && !(|(held_hit & ((WB_DEPTH'(1) << e) - WB_DEPTH'(1))));$/      held_first[e] = held_hit[e] \&\& !(1'b0);/
