# Tie every cell's supply pins to VDD and VSS on a finished top
# A top read back from DEF (abstract_refresh.tcl) had lost its global connection rules, so the fill
# that the finish added stayed off the supply nets. This re-applies the rules of pdn.tcl to the
# final database and writes it again; the layout and the GDS do not change.
read_db $::env(RESULTS_DIR)/6_final.odb
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "Supply connect: $open supply pins left on no net"
if {$open} {
  utl::error FLW 990 "supply connect: $open supply pins on no net"
}
write_db $::env(RESULTS_DIR)/6_final.odb
puts "Supply connect: wrote $::env(RESULTS_DIR)/6_final.odb"
