# Layer parasitics of a partition

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform estimates clock wires at 51 mohm/um, about what M2 gives; the tree is routed on M4
# and above, and M5's 19 mohm/um is the layer that its trunks take.
set_wire_rc -clock -layer M5
