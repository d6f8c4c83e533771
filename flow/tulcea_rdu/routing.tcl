# ==============================================================================
# routing.tcl   Top-level routing layers
# ==============================================================================

# Signals from M2 to M7, the top's top layer, which alone crosses the
# partitions; clocks from M4 up. The platform's 25% capacity reduction holds
# on every layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
