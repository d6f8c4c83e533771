# ==============================================================================
# eco_route.tcl   Top repair-stage route
# ==============================================================================

# The repair stage routes every signal net again on its guides. Its route of
# the 560 changed nets alone, with every other wire kept, stopped once on
# DRT-1231 at an untouched pin (u_top_regs/scratch[4]/SI) on the top of
# 2026-12-25 and ended with 35 markers, most of them M3 spacing to VSS and
# VDD at the SE pins of the scan_en nets that the repair had changed. The
# detailed route of the same placement from no wires ended with none
# (flow/common/eco.tcl).
set eco_route_all 1
