# ==============================================================================
# detail_route.tcl   Partition detailed-route settings
# ==============================================================================

# The router runs to its own end (its default of 64 passes, stopping early
# once no marker is left), at the thread count that flow.mk pins.
#
# Before the placement padding (flow/rdu_part/placement.tcl), the first pass
# took 44 minutes on 12 threads and left 29,424 markers, and the second
# 68 minutes and 5,387; the router was then stopped after those two passes.
