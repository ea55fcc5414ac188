# Slice macros and pins

source $::env(FLOW_COMMON)/pin_rows.tcl
source $::env(FLOW_COMMON)/pin_channel.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.270
set halo $::env(MACRO_ROWS_HALO_X)

proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Find the SRAMs
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getName] }
    fakeram7_64x256 { lappend tables [$inst getName] }
  }
}
if {[llength $banks] != 8 || [llength $tables] != 1} {
  utl::error FLW 920 "expected 8 banks and 1 table, found [llength $banks] and [llength $tables]"
}
set banks [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]

# Place the banks in four columns of two
# Pins are on the west edge at R0, so MY turns them east. Columns 1 and 2 face each other
# across the first channel, 3 and 4 across the second, and 2 and 3 stand back to back.
set channel $::env(BANK_CHANNEL)
set column_x [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel}] \
  [expr {$core_left + 3 * $bank_width + 2 * $channel}]]
set column_orient {MY R0 MY R0}
set upper_y [snap [expr {$core_top - $bank_height}] $row_height]
set lower_y [snap [expr {$upper_y - $bank_height}] $row_height]
foreach name $banks position {0 1 2 3 4 5 6 7} {
  set column [expr {$position / 2}]
  set y [expr {$position % 2 ? $lower_y : $upper_y}]
  set x [snap [lindex $column_x $column] $site_width]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orient $column] -exact
  puts "Bank $name: column [expr {$column + 1}], [lindex $column_orient $column] at $x $y"
}

# Place the table in the south-west corner, pins east toward the fetch logic
set table_y [snap $core_bottom $row_height]
place_macro -macro_name [lindex $tables 0] -location [list $core_left $table_y] -orientation MY -exact
puts "Table [lindex $tables 0]: MY at $core_left $table_y"
set table_top [expr {$table_y + [ord::dbu_to_microns [$table_master getHeight]]}]

# Fix the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    snap_pins_to_tracks $inst M4
  }
}
sram_pin_channel [$block findInst [lindex $tables 0]] $::env(SRAM_PIN_CHANNEL)

# Write link, west edge between the table and the lower banks
# The pins sit on M4, like the east pins, so that the mirrored copies at the top keep every pin
# on its track (M4 and M6 tracks do not mirror onto themselves together). The SRAMs block M4,
# so the row stands in the gap between the table's keep-out and the lower banks' keep-out.
set link_pins {wl_valid wl_kind wl_event wl_group wl_addr wl_data}
set link_pitch 0.096
set link_span [expr {[llength [pin_names $link_pins]] * $link_pitch}]
set gap_low [expr {$table_top + $::env(MACRO_ROWS_HALO_Y) + 1.0}]
set gap_high [expr {$lower_y - $::env(MACRO_ROWS_HALO_Y) - 1.0}]
if {$gap_high - $gap_low < $link_span} {
  utl::error FLW 921 "the west gap of [expr {$gap_high - $gap_low}] um holds no link row of $link_span um"
}
place_pin_row $link_pins west M4 [expr {($gap_low + $gap_high + $link_span) / 2}] $link_pitch -1

# Requests, issue, gather and event ends, east edge from the north end
set pitch 0.192
set east_pins {rq_valid rq_setup rq_line_start rq_event rq_group rq_steps rq_free setup_done \
  rd_ready iss_pop ga_valid ga_data eoe_valid eoe_event eoe_dropped}
place_pin_row $east_pins east M4 [expr {$core_top - 1.0}] $pitch -1

# Clocks, resets, ring and scan, south edge in the middle
set south_pins {scan_in scan_en core_reset clk ring_clk ring_reset ring_station \
  ring_in_valid ring_in_data ring_out_valid ring_out_data scan_out}
set south_count [llength [pin_names $south_pins]]
set south_start [expr {($core_left + $core_right) / 2 - $south_count * $pitch}]
place_pin_row $south_pins south M5 $south_start [expr {2 * $pitch}]
