# ==============================================================================
# eco_route.tcl   Partition repair-stage route
# ==============================================================================

# The repair stage routes every signal net again on its guides. Its route of
# the changed nets alone, with every other wire kept, met 3,121 markers in its
# first pass on the partition of 2026-12-24, 356 of them M1 spacing that its
# second pass left as they were; it stopped in its third on DRT-1231 at an
# untouched pin, and its second attempt stood at 2,274 after three passes.
# The detailed route of the same placement from no wires ended with none
# after six passes (flow/common/eco.tcl).
set eco_route_all 1
