# ==============================================================================
# mutant_fault_second_request.sed   Mutant 4 with a second request on the ring
# ==============================================================================
#
# unit: ring_node
# task: bmc
# options: -G NODE=3 -G ONE_REQUEST=0 -G INVARIANTS=0
# expect: FAIL

s/^    if (take && !pending) begin$/    if (!(take \&\& !pending)) begin/
