# Top placement keep-out

# Keep the top's logic out of the array
# Only repeaters and port buffers belong in the channels, so global placement is held east of the
# array, and the legalizer may still put buffers there. The macro placer counts a blockage as lost
# area, so this comes after it.
set block [ord::get_db_block]
set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set array_east [expr {max($array_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set keepout_east [expr {$array_east + $::env(CHANNEL_WIDTH)}]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
create_blockage -region [list 0 0 $keepout_east $height] -soft
puts [format "Keep-out: soft placement blockage west of x = %.3f um" $keepout_east]

# Hold the request pins' first registers next to the pins
source $::env(TOP_DIR)/request_corner.tcl
hold_request_registers
