# Congestion map and channel crossing count

# Read the routed stage, or the tree before it when CONGESTION_STAGE says so
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "5_1_grt"}]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Route again to have the congestion grid in this session
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_map.rpt

# Find the array's east edge and the outer channels
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfs_slice"} {
    lappend slices [$inst getBBox]
  }
}
set array_east 0
set array_south 1e12
set array_north 0
foreach box $slices {
  set array_east [expr {max($array_east, [$box xMax])}]
  set array_south [expr {min($array_south, [$box yMin])}]
  set array_north [expr {max($array_north, [$box yMax])}]
}
set die [$block getDieArea]
set channels [list north $array_north [$die yMax] south [$die yMin] $array_south]

# Count wires and tracks across the cut at the array's east edge
# A net crosses the cut where one of its route guides on a horizontal layer spans it. Tracks are
# those of the layer's grid inside the channel.
set cut [expr {$array_east - 1}]
set report [open $::env(REPORTS_DIR)/channel_tracks.rpt w]
puts $report [format "Cut at x = %.3f um, 1 um inside the array's east edge" [expr {double($cut) / $dbu}]]
puts $report [format "%-8s %-6s %8s %8s %8s" Channel Layer Wires Tracks Use]
foreach {name low high} $channels {
  set nets {}
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      if {[$layer getDirection] ne "HORIZONTAL" || [$box xMin] > $cut || [$box xMax] < $cut} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle < $low || $middle > $high} {
        continue
      }
      dict set wires [$layer getName] [$net getName] 1
      dict set nets [$net getName] 1
    }
  }
  set total_tracks 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y > $low && $y < $high} {
        incr tracks
      }
    }
    set count [expr {[dict exists $wires $layer_name] ? [dict size [dict get $wires $layer_name]] : 0}]
    puts $report [format "%-8s %-6s %8d %8d %7.0f%%" $name $layer_name $count $tracks \
      [expr {$tracks ? 100.0 * $count / $tracks : 0}]]
    if {$layer_name ne "M2"} {
      incr total_tracks $tracks
    }
  }
  puts $report [format "%-8s %-6s %8d %8d   (%.2f um wide; M4 and M6 tracks)" $name all \
    [dict size $nets] $total_tracks [expr {double($high - $low) / $dbu}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/channel_tracks.rpt]

# Save the congestion map
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 0
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1600.0}] \
  $::env(REPORTS_DIR)/congestion.png
puts "Congestion map: $::env(REPORTS_DIR)/congestion.png"
