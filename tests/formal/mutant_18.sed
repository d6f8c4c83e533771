# ==============================================================================
# mutant_18.sed   Priority term of held_first stuck at 1, every entry
# ==============================================================================
#
# unit: wb_table
# task: prove
# options: -G ONE_MATCH=1
# expect: PASS

s/^      held_first\[e\] = held_hit\[e\] && !(|(held_hit & ((WB_DEPTH'(1) << e) - WB_DEPTH'(1))));$/      held_first[e] = held_hit[e] \&\& 1'b1;/
