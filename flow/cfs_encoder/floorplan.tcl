# Encoder macros and pins

source $::env(FLOW_COMMON)/pin_rows.tcl
source $::env(FLOW_COMMON)/pin_channel.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 0.270

proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Find the transpose SRAMs
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != 2} {
  utl::error FLW 921 "expected 2 transpose SRAMs, found [llength $buffers]"
}
set buffers [lsort -dictionary $buffers]
set master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_height [ord::dbu_to_microns [$master getHeight]]

# Stack them along the west edge, pins east
# Pins are on the west edge at R0, so MY turns them toward the logic strip.
set middle [expr {($core_bottom + $core_top) / 2}]
set lower_y [snap [expr {$middle - $buffer_height}] $row_height]
set upper_y [snap [expr {$lower_y + $buffer_height + $row_height}] $row_height]
foreach name $buffers y [list $upper_y $lower_y] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  puts "Transpose SRAM $name: MY at $core_left $y"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    snap_pins_to_tracks $inst M4
    sram_pin_channel $inst $::env(SRAM_PIN_CHANNEL)
  }
}

# Block the row between the two SRAMs
# The halos leave it without legal sites, and a port buffer placed there could not be legalized
# past the pin channels.
set stack_box [[$block findInst [lindex $buffers 1]] getBBox]
set top_box [[$block findInst [lindex $buffers 0]] getBBox]
odb::dbBlockage_create $block [$stack_box xMin] [$stack_box yMax] [$stack_box xMax] [$top_box yMin]

# Sample streams, west edge
# The pins sit on M6 over the SRAMs (which block M1 to M4 only), stream 0 at the north.
set pitch 0.192
set stream_pins {}
for {set k 0} {$k < 4} {incr k} {
  lappend stream_pins "smp_valid\[$k\]" "smp_first\[$k\]" "smp_ready\[$k\]"
  for {set bit [expr {64 * $k}]} {$bit < 64 * $k + 64} {incr bit} {
    lappend stream_pins "smp_data\[$bit\]"
  }
}
set stream_span [expr {[llength $stream_pins] * 0.128 * 1.3}]
place_pin_row $stream_pins west M6 [expr {$middle + $stream_span / 2}] 0.128 -1

# Write links and event reports, east edge
# Lanes 1 and 3 feed the far slice column through the middle channel, so they sit nearest the middle.
proc lane_pins {k} {
  set names [list "wl_valid\[$k\]" "wl_event\[$k\]"]
  foreach bus {wl_kind wl_group} {
    lappend names "$bus\[[expr {2 * $k}]\]" "$bus\[[expr {2 * $k + 1}]\]"
  }
  for {set bit [expr {8 * $k}]} {$bit < 8 * $k + 8} {incr bit} {
    lappend names "wl_addr\[$bit\]"
  }
  for {set bit [expr {64 * $k}]} {$bit < 64 * $k + 64} {incr bit} {
    lappend names "wl_data\[$bit\]"
  }
  return $names
}
set east_pins [concat [lane_pins 0] [lane_pins 1] {ev_start ev_done ev_dropped ev_buffer buf_free} \
  [lane_pins 3] [lane_pins 2]]
set east_span [expr {[llength $east_pins] * $pitch}]
place_pin_row $east_pins east M4 [expr {$middle + $east_span / 2}] $pitch -1

# Clocks, resets, ring and scan, south edge
set core_right [ord::dbu_to_microns [$core xMax]]
set south_pins {scan_in scan_en core_reset clk ring_clk ring_reset ring_in_valid ring_in_data \
  ring_out_valid ring_out_data scan_out}
set south_count [llength [pin_names $south_pins]]
set south_start [expr {($core_left + $core_right) / 2 - $south_count * $pitch}]
place_pin_row $south_pins south M5 $south_start [expr {2 * $pitch}]
