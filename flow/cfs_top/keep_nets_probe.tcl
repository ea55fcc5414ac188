# Probe: how many signal nets keep_nets.tcl would keep at several goals, on the ECO's input
# (eco_in.odb and the sign-off parasitics in ECO_PARASITICS), with the constraints of ECO_SDC.
# Run by: make -f flow/Makefile.top keep-nets-probe ECO_SIGNOFF_RUN=...
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}
source $::env(FLOW_COMMON)/keep_nets.tcl
set total 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr total
  }
}
puts "Keep nets probe: $total signal nets with wires"
foreach goal $::env(KEEP_PROBE_SETUP) {
  keep_nets::collect max slow $goal
}
foreach goal $::env(KEEP_PROBE_HOLD) {
  keep_nets::collect min fast $goal
}
