# ==============================================================================
# mutant_4.sed   Request field load inverted in u_part2's ring node
# ==============================================================================
#
# unit: ring_node
# task: prove
# options: -G NODE=3
# expect: PASS

s/^    if (take && !pending) begin$/    if (!(take \&\& !pending)) begin/
