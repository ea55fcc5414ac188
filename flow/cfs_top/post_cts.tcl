# Timing repair after the tree

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
