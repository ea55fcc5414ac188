# Global route hook of a partition, after the stage's repairs (POST_GLOBAL_ROUTE_TCL)
#
# Three steps on the global route's parasitics, each switched on by its variable, then the moved
# cells legalized, their nets routed again incrementally and the guides written again:
# - GRT_CLOCK_RECENTRE_UM: clock buffers standing further than this from the centre of the
#   registers that they drive move to it (clock_fix::recentre). In slice-fetch-1 a leaf buffer
#   stood 40 um from a register of its net after the repairs' legalizations, and sign-off read
#   150 ps of clock slew there at TT.
# - GRT_PORT_SKEW_PS: port registers clocked further than this from the port registers' mean move
#   one tree level up or get a clock buffer (clock_fix::port_skew), keeping ROUTE_SETUP_MARGIN of
#   setup slack.
# - GRT_HOLD_AGAIN = 1: the constraints are read again, so that the input and output budgets count
#   from the register nearest the mean on these parasitics rather than on the tree stage's, and hold
#   is repaired again at HOLD_SLACK_MARGIN. In slice-fetch-1 the budgets' register, chosen at the
#   tree stage, was clocked 52 ps after sign-off's at FF once routed, and the input pin registers
#   missed hold by up to 48 ps in sign-off after the flow's repair had met its margin.

proc grt_report {label} {
  puts [format "Global route hook %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Repairs that move cells run inside an incremental route, which routes their nets again; the
# resizer keeps its own nets routed, and its moves are legalized and routed afterwards, as the
# stage itself does (repair_timing inside an incremental route stops with EST-0104).
if {[env_var_exists_and_non_empty GRT_CLOCK_RECENTRE_UM] || [env_var_exists_and_non_empty GRT_PORT_SKEW_PS] || \
    [env_var_equals GRT_HOLD_AGAIN 1]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  grt_report before

  # Move far clock buffers and port registers
  if {[env_var_exists_and_non_empty GRT_CLOCK_RECENTRE_UM] || [env_var_exists_and_non_empty GRT_PORT_SKEW_PS]} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
      source /opt/signoff/sdc.tcl
    }
    source $::env(FLOW_COMMON)/clock_fix.tcl
    global_route -start_incremental
    if {[env_var_exists_and_non_empty GRT_CLOCK_RECENTRE_UM]} {
      clock_fix::recentre $::env(GRT_CLOCK_RECENTRE_UM)
    }
    if {[env_var_exists_and_non_empty GRT_PORT_SKEW_PS]} {
      set margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
      clock_fix::port_skew $::env(GRT_PORT_SKEW_PS) $margin
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_fix.rpt
    estimate_parasitics -global_routing
    grt_report "after the clock repairs"
  }

  # Read the budgets again and repair hold
  if {[env_var_equals GRT_HOLD_AGAIN 1]} {
    set ::clock_tree_built 1
    read_sdc [expr {[env_var_exists_and_non_empty PARTITION_SDC] ? $::env(PARTITION_SDC) : $::env(TOP_SDC)}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    grt_report "with the constraints read again"
    # After the clock repairs' incremental route, repair_timing stopped with EST-0104 in
    # slice-queue-1, and a repair on placement parasitics then crashed the incremental route's
    # legalization (its new nets had no routes). A stop here leaves hold as it is, and says so.
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
      puts "Global route hook: hold NOT repaired again, repair_timing stopped ($message)"
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook.rpt
    estimate_parasitics -global_routing
  }
  check_placement -verbose
  grt_report after
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  # The worst paths, clocks in full, for the stage's record
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  write_guides $::env(RESULTS_DIR)/route.guide
}
