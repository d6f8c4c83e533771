# ==============================================================================
# bench_release_last_entry.sed   Odd bank offset lost for the drain lane
# ==============================================================================
#
# unit: core_out
# run: limits
# expect: core3: core 2: expected completion

# Core 2, bank 1, push lane 4 alone: bit 0 of the bank offset is lost in the
# rank compare, as in the partition draw's mutant 25.
s/^             && (staged_rank\[l\] == offset);$/             \&\& (staged_rank[l] == ((c == 2 \&\& k == 1 \&\& l == 4) ? {offset[1], 1'b0} : offset));/
