# ==============================================================================
# mutant_94.sed   read_held stuck at 0 in lane_joined, every lane
# ==============================================================================
#
# unit: wb_table
# task: prove
# options:
# expect: PASS

s/^      lane_joined\[k\]     = read_held && /      lane_joined[k]     = 1'b0 \&\& /
