# ==============================================================================
# formal_part_in_hop_hold.sed   Hop payload loaded in every cycle
# ==============================================================================
#
# unit: part_in
# task: prove
# options:
# expect: FAIL

s/^    if (hop_enable) begin$/    if (1'b1) begin/
