# ==============================================================================
# parasitics.tcl   Wire parasitics for placement-based estimates
# ==============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis;
# these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The platform's clock wire (51 ohm/um) is far above the M5 that the tree
# takes (19 ohm/um).
set_wire_rc -clock -layer M5
