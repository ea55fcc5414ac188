# Input pin registers moved back to their pins, on the global route's database
#
# Placement pulls an input's pin register towards its loads. In slice-fetch-1, iss_pop's pin
# register stood at (136.1, 68.9) um, 160 um from its pin at the north-east corner, and its input
# read -112.8 ps of setup on the global route's parasitics while its loads had about 178 ps of
# slack (review row S41). This step moves each named register, and the gate that drives its D pin
# when that gate drives nothing else, to a point ECO_PIN_REGISTER_INSET um inside the pin towards
# the die's centre, legalizes them, routes the design globally again and writes the global route's
# result back, before the detailed route. Tried once (runs/slice-fetch-1.rst): the register's input
# went from -112.8 to -75.5 ps, but the full global route of the repaired design (43 extra
# iterations, against 13 in the stage's own route) read -420.9 ps of setup and -156.6 ps of hold at
# window registers, and the move was not kept.
# Run through ORFS's run target with RUN_SCRIPT on 5_1_grt.odb. ECO_PIN_REGISTERS lists
# register:port pairs; a register may be a glob pattern.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)

set inset [expr {[info exists ::env(ECO_PIN_REGISTER_INSET)] ? $::env(ECO_PIN_REGISTER_INSET) : 12.0}]
set block [ord::get_db_block]
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]

proc report_register {name} {
  set pin [get_pins -quiet "$name/D"]
  if {$pin eq ""} {
    utl::error FLW 1020 "pin_register_move: no D pin on $name"
  }
  return [format "setup %.1f ps, hold %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set moved 0
set moved_registers {}
foreach pair $::env(ECO_PIN_REGISTERS) {
  lassign [split $pair :] name port
  # A name may be a glob pattern ('?' for a '$', which make and the shells would expand)
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $name [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1021 "pin_register_move: $name matches [llength $found] instances, not one"
  }
  set reg [lindex $found 0]
  set name [$reg getName]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1022 "pin_register_move: no port $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {$cx - $px}]
  set dy [expr {$cy - $py}]
  set d [expr {sqrt($dx * $dx + $dy * $dy)}]
  set step [ord::microns_to_dbu $inset]
  set tx [expr {int($px + $dx / $d * $step)}]
  set ty [expr {int($py + $dy / $d * $step)}]
  set cells [list $reg]
  set dnet [[$reg findITerm D] getNet]
  foreach iterm [$dnet getITerms] {
    if {[$iterm isOutputSignal] && [llength [$dnet getITerms]] == 2} {
      lappend cells [$iterm getInst]
    }
  }
  puts "Pin register move: $name before: [report_register $name]"
  foreach cell $cells {
    lassign [$cell getLocation] x y
    $cell setLocation $tx $ty
    $cell setPlacementStatus PLACED
    puts [format "Pin register move: %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$cell getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
  }
  incr moved
  lappend moved_registers $name
}

detailed_placement
check_placement -verbose

# Route again and time on the global route's parasitics. The level's PRE_GLOBAL_ROUTE_TCL step
# (late_capture.tcl) has acted on this database already, and the routing layers are in it.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_pin_move.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
foreach reg $moved_registers {
  puts "Pin register move: $reg after: [report_register $reg]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay min -group_path_count 8 -format end -digits 1
puts "Pin register move: $moved registers"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
