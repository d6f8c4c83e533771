# ==============================================================================
# mutant_95.sed   segment_valid[0] stuck at 1 for the tail of the chain
# ==============================================================================
#
# unit: wb_table
# task: prove
# options:
# expect: PASS

s/^      chain_addr\[k\]  = tail_so_far;$/&\n      if (k == 0) tail_so_far = segment_tail[k];/
