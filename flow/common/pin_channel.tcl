# Channel in front of an SRAM's pin edge

# The 64x256 SRAM has 523 pins on one edge, one on every M4 track, so its wires need room to
# fan out and climb to M5 before they meet the standard-cell rows. A hard placement blockage
# of the given width keeps cells, repair buffers and hold buffers out of that strip.
proc sram_pin_channel {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set pin_box [[lindex [$inst getITerms] 0] getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set span [ord::microns_to_dbu $width]
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  # The strip starts past the row halo and the end caps at the rows' ends, which must stay legal.
  set start [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) + 0.54}]]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x2 [expr {[$box xMin] - $start}]
    set x1 [expr {$x2 - $span}]
  } else {
    set x1 [expr {[$box xMax] + $start}]
    set x2 [expr {$x1 + $span}]
  }
  odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $halo}] $x2 [expr {[$box yMax] + $halo}]
  puts [format "Pin channel of %s: %.1f um from x = %.3f to %.3f um" [$inst getName] $width \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
}
