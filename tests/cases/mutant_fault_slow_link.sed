# ==============================================================================
# mutant_fault_slow_link.sed   Mutant 102 with the link clock free
# ==============================================================================
#
# unit: ring_node
# task: bmc
# options: -G NODE=1 -G CLOCK_RATIO=0 -G INVARIANTS=0
# expect: FAIL

s/^    if (take && !pending) begin$/    if (!(take \&\& !pending)) begin/
