# Timing repair after the tree

# Registers off the trunks, the clock gates' branches lined up with the free tree, and the
# partitions fed through the channels and lined up with the same mean
source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/port_clock_balance.tcl
source $::env(FLOW_COMMON)/gate_balance.tcl
source $::env(TOP_DIR)/trunk_registers.tcl
source $::env(TOP_DIR)/partition_clock_feed.tcl
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
trunk_registers::run
if {[env_var_exists_and_non_empty CLOCK_NET_SPLIT]} {
  source $::env(FLOW_COMMON)/clock_split.tcl
  clock_split::run $::env(CLOCK_NET_SPLIT)
  global_connect
}
# Tree nets that cross a partition go through the channels (partition_clock_feed.tcl)
if {[env_var_equals TOP_CLOCK_CHANNELS 1]} {
  partition_clock_feed::tree
}
estimate_parasitics -placement
# Clock gates onto the register tree, so that their registers share its trunk (gate_tree.tcl)
if {[env_var_equals GATE_REGISTER_TREE 1]} {
  source $::env(FLOW_COMMON)/gate_tree.tcl
  gate_tree::run
  global_connect
  estimate_parasitics -placement
}
gate_balance::run
partition_clock_feed::run

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
