# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop analysis
# of the supply mesh there, so both take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, where the tree is routed, in place of the
# platform's mean of all layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5
