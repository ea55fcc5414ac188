# Request and output register regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set utilization [expr {$::env(REGISTER_UTILIZATION) / 100.0}]

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Flops whose D input a net reaches through buffers, inverters and at most one other gate
proc registers_after {net depth gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set single [expr {[llength [signal_inputs $inst]] == 1}]
    if {$depth == 0 || (!$single && $gates == 0)} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}] \
          [expr {$single ? $gates : $gates - 1}]]
      }
    }
  }
  return $found
}

# Flops that drive a net through buffers and inverters
proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [llength [signal_inputs $inst]] == 1} {
      lappend found {*}[registers_before [[lindex [signal_inputs $inst] 0] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Flops that take a port
proc input_registers {patterns} {
  set found {}
  foreach name [pin_names $patterns] {
    foreach inst [registers_after [[[ord::get_db_block] findBTerm $name] getNet] 3 1] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Flops that drive a port
proc output_registers {patterns} {
  set found {}
  foreach name [pin_names $patterns] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach inst [registers_before [$bterm getNet] 3] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Pin extent along the east edge
proc east_span {patterns} {
  set low 1e9
  set high -1e9
  foreach name [pin_names $patterns] {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      set box [$bpin getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# Fence a group of flops
# The placer honours only exclusive regions (an inclusive one left the flops 200 um away), so
# port and repair buffers stay just outside the fence.
proc make_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "Region %s: %d flops, %.1f um2 of cells in %.3f %.3f to %.3f %.3f" $name \
    [llength $insts] [cell_area $insts] $x0 $y0 $x1 $y1]
}

# Find the registers
set request_flops [input_registers {req_valid req_data}]
set output_flops [output_registers {out_valid out_data}]
if {![llength $request_flops] || ![llength $output_flops]} {
  utl::error FLW 950 "found [llength $request_flops] request and [llength $output_flops] output register flops"
}

# Request register in the north-east corner
# It spans the east request pins in height and the north reserve for the ECO's request pins in
# width, so both pin sites reach it without a new stage.
lassign [east_span {req_valid req_ready req_data}] request_low request_high
set request_width [expr {max($width - $eco_x0, [cell_area $request_flops] / $utilization / ($height - $request_low))}]
set request_x0 [expr {$width - $request_width}]
make_region request_register $request_flops $request_x0 $request_low $width $height

# Output register along the east pins
lassign [east_span {out_valid out_active out_credit out_data}] output_low output_high
set output_height [expr {min($output_high, $request_low) - $output_low}]
set output_width [expr {[cell_area $output_flops] / $utilization / $output_height}]
make_region output_register $output_flops [expr {$width - $output_width}] $output_low \
  $width [expr {min($output_high, $request_low)}]
