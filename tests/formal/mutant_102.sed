# ==============================================================================
# mutant_102.sed   Request field load inverted in u_part0's ring node
# ==============================================================================
#
# unit: ring_node
# task: prove
# options: -G NODE=1
# expect: PASS

s/^    if (take && !pending) begin$/    if (!(take \&\& !pending)) begin/
