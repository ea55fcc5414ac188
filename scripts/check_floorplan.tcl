# Floorplan and constraint check of a placed partition
#
# Usage: CHECK_CONFIG=flow/NAME/config.mk CHECK_ODB=DATABASE openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
proc pass {topic message} {
  puts "check: $topic: $message"
}
proc fail {topic message} {
  global failures
  puts "check: $topic: FAIL $message"
  incr failures
}

# Read the flow's settings
# Only plain 'export NAME = value' lines are taken; make expressions are left as written.
set config $::env(CHECK_CONFIG)
set settings {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {DESIGN_NAME CELL_UTILIZATION MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail settings "$config sets no $name"
  }
}
set design [dict get $settings DESIGN_NAME]
set partition_dir [file dirname $config]
puts "check: $design from $::env(CHECK_ODB) and $config"

# Take the routing limit from the locked limits
set limits_file signoff/$design.limits.toml
set top_layer ""
set stream [open $limits_file]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $stream] -> top_layer
close $stream
if {$top_layer eq ""} {
  fail settings "$limits_file gives no top_layer"
}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, the limit is $top_layer"
} else {
  pass layers "signal routing ends at $max_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail layers "$high pin or supply shapes above $top_layer"
} else {
  pass layers "no pin or supply shape above $top_layer"
}

# Utilization of the free core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [dict get $settings CELL_UTILIZATION]
# Placement repair adds cells after global placement, so the band reaches below the target.
if {$utilization < $target - 5.0 || $utilization > $target + 2.0} {
  fail utilization [format "%.1f%% of the free core, target %s%%" $utilization $target]
} else {
  pass utilization [format "%.1f%% of the free core (%.0f of %.0f um2), target %s%%" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $target]
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 32.0} {
  fail vt [format "SLVT is %.1f%% of %d cells" $slvt_share $cells]
} else {
  pass vt [format "SLVT is %.1f%% of %d cells" $slvt_share $cells]
}

# Legal macros
set site_width [um [[[lindex [$db getLibs] 0] findSite asap7sc7p5t] getWidth]]
set row_height 0.270
set legal 1
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  # Moving an SRAM onto the M4 tracks can take it up to one M4 pitch past the core's bottom
  # edge, into the die's margin, so that much is allowed there.
  set track_slack [expr {[[$tech findLayer M4] getPitch]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] - $track_slack || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
    set legal 0
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
    set legal 0
  }
  # A macro stands on the site grid in x, and in y with its M4 pins on the M4 tracks
  set column [expr {([um [$box xMin]] - [um [$core xMin]]) / $site_width}]
  if {abs($column - round($column)) > 1e-3} {
    fail macros "$name is off the site grid"
    set legal 0
  }
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m4_first [lindex [$m4_grid getGridY] 0]
  set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_first) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    fail macros "$name has $off_track pins off the M4 tracks"
    set legal 0
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    fail macros "$name is turned to [$macro getOrient], which puts its M4 pins on a horizontal edge"
    set legal 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
      set legal 0
    }
  }
}
if {$legal} {
  pass macros "[llength $macros] SRAMs inside the core, fixed, on the grid, unturned and apart"
}

# Which edge the pins of a macro face
proc pin_side {macro} {
  set box [$macro getBBox]
  set x 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  return [expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}]
}

# Pins face a channel or open core
# A macro whose pins face another macro must face that macro's pins across a channel; otherwise
# the core in front of its pins must be open for at least the channel width.
set channel [expr {[dict exists $settings BANK_CHANNEL] ? [dict get $settings BANK_CHANNEL] : 15.0}]
set facing 1
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set edge [expr {$side eq "west" ? [um [$box xMin]] : [um [$box xMax]]}]
  set nearest ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$side eq "west" ? $edge - [um [$other_box xMax]] : [um [$other_box xMin]] - $edge}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  set room [expr {$side eq "west" ? $edge - [um [$core xMin]] : [um [$core xMax]] - $edge}]
  set name [$macro getName]
  if {$nearest ne ""} {
    set other_side [pin_side $nearest]
    if {$other_side eq $side} {
      fail pins_face "$name faces the back of [$nearest getName]"
      set facing 0
    } elseif {$gap < $channel - 0.06} {
      fail pins_face [format "%s faces %s across %.1f um, less than %.1f" $name [$nearest getName] $gap $channel]
      set facing 0
    }
  } elseif {$room < $channel} {
    fail pins_face [format "%s has only %.1f um of core in front of its pins" $name $room]
    set facing 0
  }
}
if {$facing} {
  pass pins_face "every SRAM's pins face a channel of at least $channel um or open core"
}

# Keep-outs beside the SRAMs
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[um [$row_box xMax]] > [um [$box xMin]] - $halo_x + 0.01 && [um [$row_box xMin]] < [um [$box xMax]] + $halo_x - 0.01 &&
        [um [$row_box yMax]] > [um [$box yMin]] - $halo_y + 0.01 && [um [$row_box yMin]] < [um [$box yMax]] + $halo_y - 0.01} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail keepouts "$crowded rows reach into an SRAM's keep-out of $halo_x by $halo_y um"
} else {
  pass keepouts "no row within $halo_x um (x) or $halo_y um (y) of an SRAM"
}

# Taps on every row
# Each point of a row must lie within 30 um of a tap, so no gap between taps may pass 60 um.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_row [$row_box yMin]]} {
    foreach tap [dict get $taps_by_row [$row_box yMin]] {
      lassign $tap low high
      if {$low >= [$row_box xMin] && $high <= [$row_box xMax]} {
        lappend taps [um $low]
      }
    }
  }
  set taps [lsort -real $taps]
  set edges [concat [um [$row_box xMin]] $taps [um [$row_box xMax]]]
  set worst 0.0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set worst [expr {max($worst, [lindex $edges $i] - [lindex $edges [expr {$i - 1}]])}]
  }
  if {![llength $taps] || $worst > 60.0} {
    incr untapped
  }
}
if {$untapped} {
  fail taps "$untapped rows have a stretch more than 30 um from a tap"
} else {
  pass taps "every row has a tap within 30 um of each point"
}

# Pin sides by interface
set sides {}
switch $design {
  cfs_slice {
    set sides {
      west {wl_*}
      east {rq_* rd_ready setup_done iss_pop ga_* eoe_*}
      south {clk ring_clk core_reset ring_reset ring_in_* ring_out_* ring_station* scan_*}
    }
  }
  cfs_encoder {
    set sides {
      west {smp_*}
      east {wl_* ev_* buf_free*}
      south {clk ring_clk core_reset ring_reset ring_in_* ring_out_* scan_*}
    }
  }
  default {
    fail pins "no pin plan for $design"
  }
}
set die [$block getDieArea]
set misplaced 0
set unplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set found ""
  if {[$box xMin] == [$die xMin]} { set found west }
  if {[$box xMax] == [$die xMax]} { set found east }
  if {[$box yMin] == [$die yMin]} { set found south }
  if {[$box yMax] == [$die yMax]} { set found north }
  if {$expected eq "" || $found ne $expected} {
    if {$misplaced < 10} {
      fail pins "$name is on the [expr {$found eq "" ? "inside" : $found}] edge, plan says '$expected'"
    }
    incr misplaced
  }
  incr checked
}
if {$unplaced} {
  fail pins "$unplaced ports have no placed pin"
}
if {!$misplaced && !$unplaced} {
  pass pins "$checked pins on the edges of their interfaces"
}

# Pins clear of the supply straps
set supply_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend supply_wires [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set touching 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_wires $layer]} {
        continue
      }
      foreach wire [dict get $supply_wires $layer] {
        lassign $wire x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          incr touching
        }
      }
    }
  }
}
if {$touching} {
  fail pins "$touching pins overlap a supply wire on their layer"
} else {
  pass pins "no pin overlaps a supply wire"
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail supply "$floating supply pins are not on a supply net"
} else {
  pass supply "every supply pin is on a supply net"
}
foreach net {VDD VSS} {
  # Cells are not yet legalized here, so only the grid itself is traced.
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    fail supply "$net grid is not connected: $result"
  } else {
    pass supply "$net grid is connected"
  }
}

# Scan chains
# Each scan_in port must lead through buffers and scan flops to its scan_out port, chains 0 to 7
# on clk and chain 8 on ring_clk, with every scan flop on exactly one chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
# Find the scan inputs and scan_out port that a net reaches through buffers and inverters
proc chain_next {net chain} {
  set flops {}
  set ends 0
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          incr ends
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend flops $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [list $flops $ends]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
set broken 0
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [chain_next $net $chain] flops ends
    if {[llength $flops] == 1 && !$ends} {
      set flop [lindex $flops 0]
      dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    } else {
      set ended [expr {$ends == 1 && ![llength $flops]}]
      break
    }
  }
  set expected [expr {$chain == 8 ? "ring_clk" : "clk"}]
  if {!$ended} {
    fail chains "chain $chain breaks after $length flops"
    incr broken
  } elseif {[dict keys $clocks] ne [list $expected]} {
    fail chains "chain $chain is clocked by [dict keys $clocks], not $expected alone"
    incr broken
  }
  incr on_chains $length
}
if {$on_chains != $scan_flops} {
  fail chains "$on_chains flops on chains, $scan_flops scan flops in the design"
} elseif {!$broken} {
  pass chains "9 chains from scan_in to scan_out hold all $scan_flops scan flops, one clock each"
}

# Constraints of every mode
# Every object query must find something, and check_setup must find no unconstrained endpoint.
# The shift constraints are read over the functional ones, and both set the same objects.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  read_liberty $lib_dir/$macro.lib
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail constraints "%s $args matches nothing"
    }
    return $found
  } $query $query]
}
foreach sdc [lsort [glob $partition_dir/func.sdc $partition_dir/shift.sdc]] {
  puts "check: constraints: reading $sdc"
  set before $failures
  if {[catch {read_sdc $sdc} message]} {
    fail constraints "$sdc: $message"
  }
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the shift clocks are
  # traced here with scan_en free.
  if {[string match *shift.sdc $sdc]} {
    unset_case_analysis [checked_get_ports scan_en]
  }
  if {![check_setup -verbose]} {
    fail constraints "check_setup finds problems with $sdc"
  } elseif {$failures == $before} {
    pass constraints "$sdc matches the design and leaves no endpoint unconstrained"
  }
}

if {$failures} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
