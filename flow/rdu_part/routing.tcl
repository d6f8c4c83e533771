# ==============================================================================
# routing.tcl   Partition routing layers
# ==============================================================================

# Signals from M2 to M6, the partition's top layer; M7 stays free for the
# top, which routes over the partition there. Clocks from M4 up. The
# platform's 25% capacity reduction holds on every layer.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
