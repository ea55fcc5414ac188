# Top placement keep-out
#
# Sourced after the rows are cut (POST_TAPCELL_TCL).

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

# Hold the reset synchronizers beside the east region
# Pulled to their pins at the south edge, the synchronizers sat 200 um from any other register of
# the top, and the tree reached them with a single long leaf wire (432 ps of clock slew). Beside
# the east region at mid-height they join an ordinary leaf, and the reset pins' wire is timed by its
# own one-period bound instead.
set reset_x [ord::microns_to_dbu [expr {$keepout_east + 4.0}]]
set reset_y [ord::microns_to_dbu [expr {$height / 2}]]
set reset_count 0
foreach inst [$block getInsts] {
  if {[string match {u_reset.*} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setLocation $reset_x [expr {$reset_y + $reset_count * [ord::microns_to_dbu 1.08]}]
    $inst setPlacementStatus FIRM
    incr reset_count
  }
}
puts "Keep-out: $reset_count reset synchronizer registers held beside the east region"
