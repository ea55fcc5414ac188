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

# Put an SRAM's pins on their tracks
# The 64x256 SRAM has a pin on every M4 track, so pins off the track grid make every access jog
# into its neighbour. The SRAM moves down by its pins' common distance past the last track.
proc snap_pins_to_tracks {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend offsets [expr {($centre - $first) % $pitch}]
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    utl::error FLW 925 "the $layer_name pins of [$inst getName] lie on no common track grid ($offsets)"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - [lindex $offsets 0]}]
  $inst setPlacementStatus FIRM
  puts [format "Tracks: %s moved down %.3f um onto the %s tracks" [$inst getName] \
    [ord::dbu_to_microns [lindex $offsets 0]] $layer_name]
}
