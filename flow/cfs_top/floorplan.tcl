# Top partitions, pins and register regions

source $::env(TOP_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions
set encoder NULL
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cfs_encoder { set encoder $inst }
    cfs_slice { lappend slices $inst }
  }
}
if {$encoder eq "NULL" || [llength $slices] != 4} {
  utl::error FLW 933 "expected one encoder and four slices, found [llength $slices] slices"
}

# Number the slices by their write-link lane
# Lane k of the encoder (wl_valid[k]) feeds slice k.
foreach inst $slices {
  set lane ""
  set net [[$inst findITerm wl_valid] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $encoder} {
        regexp {^wl_valid\[([0-9])\]$} [[$iterm getMTerm] getName] -> lane
      }
    }
  }
  if {$lane eq "" || [info exists slice($lane)]} {
    utl::error FLW 934 "[$inst getName] takes no lane of its own from the encoder"
  }
  set slice($lane) $inst
}

# Distance of each pin centre of an instance past its layer's last track, in dbu
# Only pins on the given layers are measured, across their layer's routing direction.
proc track_offsets {inst layers} {
  set block [ord::get_db_block]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {[$layer getName] ni $layers} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        lappend offsets [expr {($centre - $first) % $pitch}]
      }
    }
  }
  return $offsets
}

# Place a partition at most at x_limit and y_limit, its M4 and M5 pins on their tracks
# The slice's write-link pins are on M6, whose tracks do not mirror onto themselves together
# with the M4 tracks, so place_macro refuses the mirrored copies. The position is therefore
# found here: the partition moves down and west by the offset of its M4 and M5 pins, and down
# by up to three more M4 pitches if that puts its M6 pins on their tracks as well.
proc place_partition {inst x_limit y_limit orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x_limit * $dbu)}]
  set y [expr {round($y_limit * $dbu)}]
  foreach {layer axis} {M4 y M5 x} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -orientation $orient -exact
    set offsets [lsort -unique -integer [track_offsets $inst $layer]]
    if {[llength $offsets] > 1} {
      utl::error FLW 936 "the $layer pins of [$inst getName] lie on no common track grid"
    }
    if {[llength $offsets]} {
      set $axis [expr {[set $axis] - [lindex $offsets 0]}]
    }
  }

  # Bring the M6 pins onto their tracks too where a further M4 pitch allows it
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
      [expr {double($y - $step * $pitch) / $dbu}]] -orientation $orient -exact
    if {[lsort -unique -integer [track_offsets $inst M6]] in {{} 0}} {
      set y [expr {$y - $step * $pitch}]
      break
    }
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Place the encoder and the slice array
# Each partition is placed one channel from its west or south neighbour as placed. Slices 0 and
# 1 form the north row, 2 and 3 the south row, which is mirrored north-south so that every
# slice's clock, ring and write-link pins face the middle channel.
set channel $plan_channel
lassign [place_partition $encoder $channel [expr {$plan_middle_y - $plan_encoder_height / 2}] R0] \
  encoder_x0 encoder_y0
set west_limit [expr {$encoder_x0 + $plan_encoder_width + $channel}]
lassign [place_partition $slice(2) $west_limit $channel MX] west_x0 south_y0
set east_limit [expr {$west_x0 + $plan_slice_width + $channel}]
lassign [place_partition $slice(3) $east_limit $south_y0 MX] east_x0 south_y0_east
set north_limit [expr {max($south_y0, $south_y0_east) + $plan_slice_height + $channel}]
lassign [place_partition $slice(0) $west_x0 $north_limit R0] west_x0_north north_y0
lassign [place_partition $slice(1) $east_x0 $north_y0 R0] east_x0_north north_y0_east

set placements [list $encoder $slice(0) $slice(1) $slice(2) $slice(3)]
foreach inst $placements {
  set box [$inst getBBox]
  puts [format "Partition %-18s %-11s %s at %.3f %.3f to %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Check the channels
set encoder_x1 [expr {$encoder_x0 + $plan_encoder_width}]
set west_x1 [expr {max($west_x0, $west_x0_north) + $plan_slice_width}]
set east_x0 [expr {min($east_x0, $east_x0_north)}]
set south_y1 [expr {max($south_y0, $south_y0_east) + $plan_slice_height}]
set north_y0 [expr {min($north_y0, $north_y0_east)}]
set north_y1 [expr {max($north_y0, $north_y0_east) + $plan_slice_height}]
set array_east [expr {$east_x0 + $plan_slice_width}]
set middle_y [expr {($south_y1 + $north_y0) / 2}]
set channels [list \
  "west edge to encoder" $encoder_x0 \
  "encoder to west column" [expr {min($west_x0, $west_x0_north) - $encoder_x1}] \
  "between the columns" [expr {$east_x0 - $west_x1}] \
  "south edge to south row" [expr {min($south_y0, $south_y0_east)}] \
  "between the rows" [expr {$north_y0 - $south_y1}] \
  "north row to north edge" [expr {$plan_height - $north_y1}]]
foreach {label gap} $channels {
  puts [format "Channel %-24s %.3f um" $label $gap]
  if {$gap > $channel + 1e-6 || $gap < 0} {
    utl::error FLW 935 "channel $label is [format %.3f $gap] um, outside 0 to $channel um"
  }
}

# Count the partition pins off their tracks
foreach layer {M4 M5 M6} {
  set off_track 0
  set count 0
  foreach inst $placements {
    foreach offset [track_offsets $inst $layer] {
      incr count
      if {$offset != 0} {
        incr off_track
      }
    }
  }
  puts "Partition pins on $layer: $count, of which $off_track off their tracks"
}


# Place the pins
source $::env(TOP_DIR)/pins.tcl

# Hold the request and output registers at their pins
source $::env(TOP_DIR)/registers.tcl
