# Scan chains by clock leaf

# Stitched by location before the tree, a chain hops between clock gates and leaf buffers,
# and each hop across two leaves needs hold buffers in shift. Once the tree is built, the
# chains are stitched again: flops of one leaf net stay together, leaves follow each other
# in location order, and the chains keep their ports, their clocks and their equal lengths.
set block [ord::get_db_block]
set ::band [expr {[[$block getDieArea] dy] / 20.0}]

# Find the clock port behind a clock pin
# Walks back through the tree's buffers and the clock gates.
proc leaf_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

proc serpentine_key {x y} {
  set row [expr {int($y / $::band)}]
  return [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
}

# Group the scan flops by leaf net
set leaves [dict create]
set leaf_keys [dict create]
set leaf_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    set source [leaf_clock_source $net]
    if {$source ni {clk ring_clk}} {
      utl::error FLW 960 "[$inst getName] is clocked from '$source'"
    }
    dict set leaf_clock $name $source
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
      }
    }
    dict set leaf_keys $name [serpentine_key $x $y]
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $name [list [serpentine_key $x $y] $inst]
}

# Order the flops of each clock, leaf by leaf
set ordered [dict create clk {} ring_clk {}]
set order {}
dict for {name key} $leaf_keys {
  lappend order [list $key $name]
}
foreach entry [lsort -real -index 0 $order] {
  set name [lindex $entry 1]
  set flops {}
  foreach item [lsort -real -index 0 [dict get $leaves $name]] {
    lappend flops [lindex $item 1]
  }
  dict lappend ordered [dict get $leaf_clock $name] {*}$flops
}

# Reconnect one chain between its port buffers
# The chain must not end on a synchronizer's first stage.
proc restitch_chain {index flops} {
  set block [ord::get_db_block]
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
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 961 "chain $index has no port buffers"
  }
  set previous [[$in_buffer findITerm Y] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_leaf_${index}_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  $out_pin connect $previous
  return [llength $flops]
}

# Split the core flops into eight equal chains, the ring flops into the ninth
set core_flops [dict get $ordered clk]
set total [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $total / 8}]
  set last [expr {($chain + 1) * $total / 8 - 1}]
  puts "Scan chain $chain (clk): [restitch_chain $chain [lrange $core_flops $first $last]] flops, by leaf"
}
puts "Scan chain 8 (ring_clk): [restitch_chain 8 [dict get $ordered ring_clk]] flops, by leaf"

# Remove chain nets left without a load
foreach net [$block getNets] {
  if {[string match scan_* [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbNet_destroy $net
  }
}
puts "Scan chains restitched over [dict size $leaves] clock leaves"
