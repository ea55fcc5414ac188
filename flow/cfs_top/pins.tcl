# Top pins by interface

source $::env(FLOW_COMMON)/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set pitch 0.192
set edge_margin 1.0

# Sample streams, west edge
# Each pin faces the encoder pin that it feeds, so the stream runs straight east on its layer.
set sample_count 0
foreach name [pin_names {smp_valid smp_ready smp_first smp_data}] {
  set net [[$block findBTerm $name] getNet]
  set target NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq [$encoder getName]} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    utl::error FLW 940 "$name does not reach the encoder"
  }
  set box [$target getBBox]
  set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set thickness [ord::dbu_to_microns [$layer getWidth]]
  place_pin -pin_name $name -layer [$layer getName] -location [list 0 $y] \
    -pin_size [list 0.240 $thickness] -force_to_die_boundary
  incr sample_count
}
puts "Pins: $sample_count sample pins on the west edge"

# Requests, east edge at the north end
set request_end [place_pin_row {req_valid req_ready req_data} east M4 \
  [expr {$height - $edge_margin}] $pitch -1]

# Sample output, east edge
# Slices 0 and 1 feed the low half of out_data from the north row and slices 2 and 3 the high
# half from the south row, so the bits run from north to south, centred on the middle channel.
set output_pins {out_valid out_active out_credit out_data}
set output_length [expr {[llength [pin_names $output_pins]] * $pitch}]
set output_start [expr {$middle_y + $output_length / 2}]
if {$output_start > $request_end - $pitch} {
  set output_start [expr {$request_end - $pitch}]
}
set output_end [place_pin_row $output_pins east M4 $output_start $pitch -1]
if {$output_end < $edge_margin} {
  utl::error FLW 941 "the output pins run past the south end of the east edge"
}
puts [format "Pins: requests from %.3f to %.3f um, outputs from %.3f to %.3f um on the east edge" \
  [expr {$height - $edge_margin}] [expr {$request_end + $pitch}] $output_start [expr {$output_end + $pitch}]]

# Clocks, resets, ring and scan, south edge
# The row is centred on the channel between the slice columns, which leads the clocks and
# resets straight north to the partitions' pins in the middle channel.
set south_pins {scan_in scan_en ring_rst_n ring_in_valid ring_in_data ring_in_ready ring_clk \
  clk rst_n ring_out_valid ring_out_data}
set south_pitch [expr {2 * $pitch}]
set south_length [expr {[llength [pin_names $south_pins]] * $south_pitch}]
set column_channel [expr {($west_x1 + $east_x0) / 2}]
place_pin_row $south_pins south M5 [expr {$column_channel - $south_length / 2}] $south_pitch

# Scan outputs, south edge below the east region
# Each chain ends on the top's own flops in the east region, and the last one drives its port
# at the functional clock too, so the ports sit where those segments end.
place_pin_row {scan_out} south M5 [expr {$array_east + $::env(CHANNEL_WIDTH) + 2.0}] $south_pitch

# Reserve the north edge above the request register
# The ECO revision moves the 146 request pins here at two M5 pitches, so no pin may take this span.
set eco_pitch 0.096
set eco_length [expr {[llength [pin_names {req_valid req_ready req_data}]] * $eco_pitch}]
set eco_x1 [expr {$width - $edge_margin}]
set eco_x0 [expr {$eco_x1 - $eco_length}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [expr {round($height * $dbu)}] && \
        [$box xMax] >= [expr {round($eco_x0 * $dbu)}] && [$box xMin] <= [expr {round($eco_x1 * $dbu)}]} {
      utl::error FLW 942 "[$bterm getName] takes the north reserve for the request pins"
    }
  }
}
puts [format "Pins: north edge from %.3f to %.3f um kept free for the request pins" $eco_x0 $eco_x1]

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 943 "[llength $unplaced] pins have no place, first [lindex $unplaced 0]"
}
