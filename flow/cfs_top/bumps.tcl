# Supply bump feed points

# The chip feeds the top from a checkerboard of VDD and VSS bumps at BUMP_PITCH. Each bump is a
# 16 um pad over the M9 straps, so every strap of its net under the pad is fed along the pad's
# height, at five points 3.2 um apart. The points are written as the power.sources of the sign-off
# configuration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pitch $::env(BUMP_PITCH)
set pad 16.0

# Collect the M9 straps of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox xMax]]]
      }
    }
  }
}

# Lay the bumps out from the die centre
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set x_start [expr {($width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {($height - ($rows - 1) * $pitch) / 2}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    dict incr bumps $net_name
    foreach strap $straps($net_name) {
      lassign $strap x0 x1
      set centre [expr {($x0 + $x1) / 2}]
      if {abs($centre - $x) <= $pad / 2} {
        foreach step {-2 -1 0 1 2} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$y + 3.2 * $step}]]
        }
      }
    }
  }
}

# Write the sources
set file [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  puts [format "Bumps: %d %s bumps, %d feed points" [dict get $bumps $net_name] $net_name \
    [llength [dict get $points $net_name]]]
}
close $file
puts "Bumps: $::env(REPORTS_DIR)/power_sources.toml"
