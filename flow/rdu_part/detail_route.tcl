# ==============================================================================
# detail_route.tcl   Partition detailed-route settings
# ==============================================================================

# The partition's first pass takes about 65 minutes on 8 threads and leaves
# about 29,000 markers, most of them end-of-line faults on M2 at the cells'
# pins; the second pass runs at about 10% of the partition in 7 minutes.
# Until its pin access is eased, the router stops after the first pass, so
# that the partition reaches a database, a GDS and sign-off with its
# markers counted. This is a routing miss, listed as such, not a result.
set detail_route_end_iteration 1
