# ==============================================================================
# routing.tcl   Partition routing layers
# ==============================================================================

# Signals from M2 to M6, the partition's top layer; M7 stays free for the
# top, which routes over the partition there. Clocks from M4 up.
set_routing_layers -signal M2-M6 -clock M4-M6

# At the platform's 25% reduction on every layer, global routing saw no
# overflow and the first detailed-route pass left 34,226 markers, two thirds
# of them end-of-line faults on M2 at the cells' pins. M2 and M3 keep more
# room for pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20
