# Top scan chains

# The RTL runs chain i from scan_in[i] through the encoder and the four slices to scan_out[i].
# The top's own flops join each chain between the last partition and the scan_out port, in
# location order, with chains 0 to 7 on clk and chain 8 on ring_clk as in the partitions.
set block [ord::get_db_block]
set core_chains 8
set ring_chain 8
set band [expr {[[$block getDieArea] dy] / 20.0}]

# Find the clock port behind a clock pin
# Walks back through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Find the net that the last partition drives toward scan_out[i]
# Walks back from the port through the port buffer.
proc partition_tail {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 950 "scan_out\[$index\] is not driven through buffers by a partition"
}

# Sort the top's scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops [list $key $inst] }
    ring_clk { lappend ring_flops [list $key $inst] }
    default { utl::error FLW 951 "[$inst getName] is clocked from neither clk nor ring_clk" }
  }
}
set core_flops [lsort -real -index 0 $core_flops]
set ring_flops [lsort -real -index 0 $ring_flops]

# Find a port's place
proc port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 952 "[$bterm getName] has no pin shape"
}

# Insert one segment after the last partition of chain i
# A segment never ends on a synchronizer's first stage, since the port would carry its
# metastable value.
proc stitch_segment {index flops} {
  if {![llength $flops]} {
    return 0
  }

  # End the segment at its flop nearest the scan_out port
  # The last flop drives the port in every mode, so a segment that ended across the die
  # missed the port budget at the functional clock.
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  lassign [port_location $port] port_x port_y
  set nearest 0
  set nearest_distance -1
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {[string match *first_stage* [$flop getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $i
      set nearest_distance $distance
    }
  }
  if {$nearest < [llength $flops] / 2} {
    set flops [lreverse $flops]
    set nearest [expr {[llength $flops] - 1 - $nearest}]
  }
  set end [lindex $flops $nearest]
  set flops [lreplace $flops $nearest $nearest]
  lappend flops $end
  set last [expr {[llength $flops] - 1}]
  if {[string match *first_stage* [[lindex $flops $last] getName]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $flops $i]
      if {![string match *first_stage* [$candidate getName]]} {
        set flops [lreplace $flops $i $i]
        lappend flops $candidate
        break
      }
    }
  }

  lassign [partition_tail $index] tail_net tail_driver
  set loads {}
  foreach iterm [$tail_net getITerms] {
    if {$iterm ne $tail_driver} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set ports [$tail_net getBTerms]
  foreach bterm $ports {
    $bterm disconnect
  }

  set block [ord::get_db_block]
  set previous $tail_net
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "top_scan_chain_${index}_[incr position]"]
      [$flop findITerm QN] connect $previous
    }
  }
  foreach iterm $loads {
    $iterm connect $previous
  }
  foreach bterm $ports {
    $bterm connect $previous
  }
  return [llength $flops]
}

# Split the core flops into equal segments
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set flops {}
  foreach entry [lrange $core_flops $first $last] {
    lappend flops [lindex $entry 1]
  }
  puts "Top scan segment $chain (clk): [stitch_segment $chain $flops] flops"
}

set flops {}
foreach entry $ring_flops {
  lappend flops [lindex $entry 1]
}
puts "Top scan segment $ring_chain (ring_clk): [stitch_segment $ring_chain $flops] flops"

global_connect
