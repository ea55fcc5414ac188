# Probe: does a routed database, read back, meet violations in a detailed route that changes
# almost nothing? (review row S28: the top's and the gated encoder's ECO routes stopped at
# hundreds of M1/M2 metal spacing violations after a routed block was read back.)
# Reads 5_route.odb of this folder (a copy of a block's own clean route), takes the wires off
# READBACK_NETS nets chosen as the first two-pin signal nets, guides only those, and routes with
# READBACK_ITERS iterations; the router's report lists what it meets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set chosen {}
foreach net [$block getNets] {
  if {[llength $chosen] >= $::env(READBACK_NETS)} {
    break
  }
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
    lappend chosen $net
  }
}
foreach net $chosen {
  odb::dbWire_destroy [$net getWire]
}
puts "Readback probe: wires taken off [llength $chosen] nets"
source $::env(FASTROUTE_TCL)
global_route
set names [dict create]
foreach net $chosen {
  dict set names [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $names [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/readback_drc.rpt -verbose 1 \
  -droute_end_iter $::env(READBACK_ITERS)
