# ==============================================================================
# detail_route.tcl   Partition detailed-route settings
# ==============================================================================

# The partition's first pass takes about 44 minutes on 12 threads and leaves
# 29,424 markers, most of them end-of-line faults on M2 at the cells' pins;
# the second takes about an hour. Until the partition's pin access is eased,
# the router stops after these two passes (iterations 0 and 1), so that the
# partition reaches a database, a GDS and sign-off with its markers counted.
# They are a routing miss, listed as such, not a result.
set detail_route_end_iteration 1
