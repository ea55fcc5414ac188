# Placed timing repair

# Repair setup at both corners
# Hold waits for the clock tree, since it depends on real clock arrivals.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the placed timing
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
  -format end -slack_max 0 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
