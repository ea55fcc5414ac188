# Top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The tree's trunks are routed on M5, whose 19 mohm/um is well under the platform's 51.
set_wire_rc -clock -layer M5

# Give the grid layers a resistance
# The platform leaves M8 and M9 without one, and the drop analysis stops on them (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
