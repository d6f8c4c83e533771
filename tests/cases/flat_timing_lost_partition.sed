# ==============================================================================
# flat_timing_lost_partition.sed   Top netlist without partition 2
# ==============================================================================
#
# expect: unlinked: the top has no instance u_part2

/^ *rdu_part  *u_part2 *(/,/) *; *$/d
