# Clock named port registers later, within the port skew bar
#
# The slice's wake register (rtl/slice/cfs_slice.v) takes rq_valid and iss_pop from the north-east
# corner and wl_valid from the west edge into one register beside the root gate, about 217 um from
# the request pins. After the tree it missed setup by 37 ps from those inputs, while its one load,
# the root gate's enable, kept over 100 ps. Sign-off holds a port register within 5% of the period
# (47.2 ps) of the mean clock arrival, so such a register may be clocked up to that much late.
#
# LATE_CAPTURE_REGISTERS names the registers; each gets buffers (BUFx2) ahead of its clock pin, one
# at a time, while its clock arrives under LATE_CAPTURE_PS after the mean of the registers and the
# next buffer keeps it there. Sourced as PRE_GLOBAL_ROUTE_TCL; the placement is legalized after.

set late_capture_limit [expr {$::env(LATE_CAPTURE_PS) * 1e-12}]
set late_capture_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival over the registers
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
}
if {$count == 0} {
  utl::error FLW 996 "late_capture: no register clock arrival"
}
set mean [expr {$sum / $count * 1e-12}]

# Delay each named register's clock
set added 0
foreach name $::env(LATE_CAPTURE_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 997 "late_capture: no register $name"
  }
  set pin [get_pins [string map {\\ {}} $name]/CLK]
  set start [expr {[get_property $pin arrival_max_rise] * 1e-12}]
  for {set step 0} {$step < 4} {incr step} {
    set before [expr {[get_property $pin arrival_max_rise] * 1e-12}]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $late_capture_master late_capture_$added]
    set net [odb::dbNet_create $block late_capture_net_$added]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set after [expr {[get_property $pin arrival_max_rise] * 1e-12}]
    if {$after - $mean > $late_capture_limit} {
      # Take the last buffer out again
      $clock_pin disconnect
      $clock_pin connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr added
  }
  set end [expr {[get_property $pin arrival_max_rise] * 1e-12}]
  puts [format "Late capture: %s clock from %+.1f to %+.1f ps of the mean" $name \
    [expr {($start - $mean) * 1e12}] [expr {($end - $mean) * 1e12}]]
}
puts "Late capture: $added buffers"
detailed_placement
