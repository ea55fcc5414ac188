# Take the partitions' current abstracts into a routed top
#
# A routed top carries the partitions' abstracts from the time it was placed. When a partition is
# routed again its abstract may change: the slice of run slice-route-5 covers its layers up to
# 204.803 um, the one that the fifth top was routed on up to 204.755 um. The database is written
# as DEF and read back with the LEFs of the flow's settings (the views' LEFs); abstract_conflicts.py
# lists, in between, the top nets that the new obstructions reach, and the ECO routes them again.
#
# ABSTRACT_STEP = write: read RESULTS_DIR/eco_in.odb, write RESULTS_DIR/eco_in.def.
# ABSTRACT_STEP = read: read the LEFs and RESULTS_DIR/eco_in.def, write RESULTS_DIR/eco_in.odb.

set folder $::env(RESULTS_DIR)
if {$::env(ABSTRACT_STEP) eq "write"} {
  read_db $folder/eco_in.odb
  write_def $folder/eco_in.def
  puts "Abstract refresh: wrote $folder/eco_in.def"
} elseif {$::env(ABSTRACT_STEP) eq "read"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
    puts "Abstract refresh: read $lef"
  }
  read_def $folder/eco_in.def
  # DEF keeps no global connection rules: without them the fill added after the ECO stayed off
  # the supply nets (1,304,224 supply pins at sign-off, run top-route-5).
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set block [ord::get_db_block]
  puts "Abstract refresh: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  write_db $folder/eco_in.odb
  puts "Abstract refresh: wrote $folder/eco_in.odb"
} else {
  utl::error FLW 985 "ABSTRACT_STEP must be write or read, not $::env(ABSTRACT_STEP)"
}
