# Pin rows along the die edges

# Track grids of the pin layers (offset, pitch) and the power straps to keep clear of
# (first strap offset from the core edge, strap pitch, keep-out start and end from the offset)
set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set ::pin_straps {M5 {0.300 5.4 -0.25 0.65} M6 {0.513 5.4 -0.25 0.95}}

# Expand ports into bit names
# A pattern names a port or bus (wildcards allowed, bits in index order) or one exact bit.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set index 0
      set base $name
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      if {$name eq $pattern || [string match $pattern $base]} {
        lappend bits [list $base $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 910 "no port matches $pattern"
    }
    foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

# Place pins in order along one edge
# Side is west, east or south. The row starts at start (um along the edge, from the south or
# west corner) and runs in direction +1 or -1, one pin every pitch um, snapped to the layer's
# tracks and moved past any power strap of the same layer. Returns the coordinate after the row.
proc place_pin_row {patterns side layer start pitch {direction 1}} {
  global pin_tracks pin_straps
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set core [[ord::get_db_block] getCoreArea]
  set core_origin [dict create M5 [ord::dbu_to_microns [$core xMin]] M6 [ord::dbu_to_microns [$core yMin]]]
  lassign [dict get $pin_tracks $layer] track_offset track_pitch
  set length 0.240
  set thickness [expr {$layer eq "M6" ? 0.032 : 0.024}]

  set position $start
  foreach name [pin_names $patterns] {
    set position [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    if {[dict exists $pin_straps $layer]} {
      lassign [dict get $pin_straps $layer] strap_offset strap_pitch keep_low keep_high
      set strap_offset [expr {$strap_offset + [dict get $core_origin $layer]}]
      set phase [expr {fmod($position - $strap_offset - $keep_low + 100 * $strap_pitch, $strap_pitch)}]
      if {$phase < $keep_high - $keep_low} {
        if {$direction > 0} {
          set position [expr {$position + ($keep_high - $keep_low - $phase)}]
          set position [expr {$track_offset + ceil(($position - $track_offset) / $track_pitch) * $track_pitch}]
        } else {
          set position [expr {$position - $phase}]
          set position [expr {$track_offset + floor(($position - $track_offset) / $track_pitch) * $track_pitch}]
        }
      }
    }
    switch $side {
      west  { set location [list 0 $position]; set size [list $length $thickness] }
      east  { set location [list $width $position]; set size [list $length $thickness] }
      south { set location [list $position 0]; set size [list $thickness $length] }
      north { set location [list $position $height]; set size [list $thickness $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $direction * $pitch}]
  }
  return $position
}
