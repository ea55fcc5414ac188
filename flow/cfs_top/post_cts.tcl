# Timing repair after the tree

# Line the clock gates' branches up with the free tree
source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/port_clock_balance.tcl
source $::env(FLOW_COMMON)/gate_balance.tcl
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
gate_balance::run

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
