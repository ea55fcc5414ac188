# Scan chains by location

set db [ord::get_db]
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
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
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

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  # Order each chain in a serpentine through horizontal bands
  set row [expr {int($y / $band)}]
  set key [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
  switch $source {
    clk { lappend core_flops [list $key $inst] }
    ring_clk { lappend ring_flops [list $key $inst] }
    default { utl::error FLW 930 "[$inst getName] is clocked from '$source'" }
  }
}
set core_flops [lsort -real -index 0 $core_flops]
set ring_flops [lsort -real -index 0 $ring_flops]

# Connect one chain from its scan_in port to its scan_out port
# Each port gets a buffer at its pin. A chain never ends on a synchronizer's first stage,
# because its output would then carry a metastable value to the next level.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  foreach buffer [list $in_buffer $out_buffer] bterm [list $scan_in $scan_out] {
    set pin [$bterm getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }

  # Input port to the first flop
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_chain_${index}_0"]
  [$in_buffer findITerm Y] connect $previous

  # Flop to flop
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[incr position]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Last flop to the output port, in place of the RTL's constant
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  [$out_buffer findITerm Y] connect $out_net
  return [llength $flops]
}

# Split the core flops into equal chains
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set flops {}
  foreach entry [lrange $core_flops $first $last] {
    lappend flops [lindex $entry 1]
  }
  puts "Scan chain $chain (clk): [stitch_chain $chain $flops] flops"
}

set flops {}
foreach entry $ring_flops {
  lappend flops [lindex $entry 1]
}
puts "Scan chain $ring_chain (ring_clk): [stitch_chain $ring_chain $flops] flops"

# Connect the supplies of every cell added since the grid
global_connect
