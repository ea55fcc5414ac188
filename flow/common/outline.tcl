# Outline from the synthesized area
#
# The caller sets utilization, aspect (height over width), min_width and min_height.
# Utilization counts standard cells and taps over the core area that the SRAMs leave free.

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Allow for placement repair
set placed_area [expr {$cell_area * $growth}]

# Size the core, then add the taps that its rows will get
# Where the SRAM arrangement needs more than the area gives, the minimum sizes win and the
# utilization comes out lower.
# The platform's tapcell script puts a tap every 25 um and one at each row end.
set tap_distance 25.0
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {$macro_area + ($placed_area + $tap_total) / $utilization}]
  set width [expr {max(sqrt($core_area / $aspect), $min_width)}]
  set height [expr {max($core_area / $width, $min_height)}]
  set width [expr {max($core_area / $height, $min_width)}]
  set rows [expr {$height / $row_height}]
  set tap_total [expr {$rows * (2 + $width / $tap_distance) * $tap_area}]
}

# Snap to the placement grid
# An even row count keeps the top and bottom rails of the same supply at both edges.
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [format %.3f $width]
set height [format %.3f $height]

# Keep a margin of four rows around the core
# Rails that lie on the die edge lose their vias, so the core stands a little inside it.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [format %.3f [expr {$width + 2 * $margin_x}]]
set die_height [format %.3f [expr {$height + 2 * $margin_y}]]
set core_right [format %.3f [expr {$margin_x + $width}]]
set core_top [format %.3f [expr {$margin_y + $height}]]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y $core_right $core_top"

puts [format "Outline: cells %.1f um2 (x%.2f for repair), taps %.1f um2, SRAMs %.1f um2" \
  $cell_area $growth $tap_total $macro_area]
puts [format "Outline: die %s x %s um, core %s x %s um, utilization %.1f%% of the free core" \
  $die_width $die_height $width $height \
  [expr {100.0 * ($placed_area + $tap_total) / ($width * $height - $macro_area)}]]
