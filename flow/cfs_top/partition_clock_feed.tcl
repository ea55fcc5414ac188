# Partition clock feeds
#
# The tree builder and its clock net repair lay a partition's clock wire as a straight estimate.
# Across a partition only M7 runs (the partitions take M1 to M6, and M7 is vertical), so a feed
# whose straight line crosses a partition is routed round it through the channels. In the second
# routed top the encoder's clock pin, on its south edge, was fed from a leaf in the column channel
# 280 um east: the estimate was 217 um with two repeaters, the routed wire went round slice 2, and
# the last repeater saw 574 ps of slew. The encoder was clocked late, which cost 113 ps of hold at
# its sample pins at FF.
#
# Two steps, both on the built tree, before the constraints are read again:
# - feed: a clock pin of a partition whose feed crosses another partition loses the repair
#   buffers on its feed, and gets a chain of buffers along the shortest path through the
#   channels instead, one every $step um.
# - balance: each partition's clk pin is brought to the arrival at which its registers, the view's
#   insertion delay later, meet the mean arrival of the top's free port registers (the same mean
#   that gate_balance.tcl lines the clock gates up to, and that the port budgets count from).
#   An early pin gets buffers ahead of it; a late pin loses the tree builder's delay buffers above
#   it where they feed it alone, or else its rebuilt feed taps the tree one level further up.
# Sourced in POST_CTS_TCL after gate_balance.tcl. Needs the clocks propagated and parasitics
# estimated; reads each partition's slow view for its insertion delay.

namespace eval partition_clock_feed {
  variable master BUFx12_ASAP7_75t_R
  # Repeater spacing along a rebuilt feed, in um
  variable step 45.0
  # Grid of the channel search, in um
  variable grid 1.5
  # Delay of one buffer ahead of a pin, at the slow corner, and the goal
  variable delay_step 28e-12
  variable goal 14e-12

  proc um {dbu} { return [ord::dbu_to_microns $dbu] }
  proc dbu {um} { return [ord::microns_to_dbu $um] }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc partitions {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # Does the segment from a to b (axis-parallel) run through a partition's interior?
  proc crosses {boxes ax ay bx by} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set sx0 [expr {min($ax, $bx)}]
      set sx1 [expr {max($ax, $bx)}]
      set sy0 [expr {min($ay, $by)}]
      set sy1 [expr {max($ay, $by)}]
      if {$sx1 > $x0 + 1.0 && $sx0 < $x1 - 1.0 && $sy1 > $y0 + 1.0 && $sy0 < $y1 - 1.0} {
        return 1
      }
    }
    return 0
  }

  # Both L-shaped routes from a to b cross a partition
  proc blocked {boxes a b} {
    lassign $a ax ay
    lassign $b bx by
    set first [expr {[crosses $boxes $ax $ay $bx $ay] || [crosses $boxes $bx $ay $bx $by]}]
    set second [expr {[crosses $boxes $ax $ay $ax $by] || [crosses $boxes $ax $by $bx $by]}]
    return [expr {$first && $second}]
  }

  # The free grid cell nearest to a point, or -1
  proc nearest_free {free columns lines x0 y0 point} {
    variable grid
    lassign $point x y
    set i [expr {min($columns - 1, max(0, int(floor(($x - $x0) / $grid))))}]
    set j [expr {min($lines - 1, max(0, int(floor(($y - $y0) / $grid))))}]
    for {set r 0} {$r < 40} {incr r} {
      for {set dj -$r} {$dj <= $r} {incr dj} {
        for {set di -$r} {$di <= $r} {incr di} {
          if {max(abs($di), abs($dj)) != $r} continue
          set ii [expr {$i + $di}]
          set jj [expr {$j + $dj}]
          if {$ii < 0 || $jj < 0 || $ii >= $columns || $jj >= $lines} continue
          if {[lindex $free [expr {$jj * $columns + $ii}]]} {
            return [expr {$jj * $columns + $ii}]
          }
        }
      }
    }
    return -1
  }

  # Shortest path through the channels from a to b on a grid, as a list of points in um
  proc channel_path {block boxes a b} {
    variable grid
    set die [$block getCoreArea]
    set x0 [um [$die xMin]]
    set y0 [um [$die yMin]]
    set columns [expr {int(ceil([um [$die dx]] / $grid))}]
    set lines [expr {int(ceil([um [$die dy]] / $grid))}]
    # Free cells: outside every partition, 1 um clear of its edge
    set free [lrepeat [expr {$columns * $lines}] 1]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set i0 [expr {max(0, int(floor(($bx0 - 1.0 - $x0) / $grid)))}]
      set i1 [expr {min($columns - 1, int(floor(($bx1 + 1.0 - $x0) / $grid)))}]
      set j0 [expr {max(0, int(floor(($by0 - 1.0 - $y0) / $grid)))}]
      set j1 [expr {min($lines - 1, int(floor(($by1 + 1.0 - $y0) / $grid)))}]
      for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i <= $i1} {incr i} {
          lset free [expr {$j * $columns + $i}] 0
        }
      }
    }
    set start [nearest_free $free $columns $lines $x0 $y0 $a]
    set goal [nearest_free $free $columns $lines $x0 $y0 $b]
    if {$start < 0 || $goal < 0} {
      utl::error FLW 960 "no free channel cell near [list $a] or [list $b]"
    }
    # Breadth-first search that keeps its direction where it can, so that the path turns rarely
    set from [dict create $start -1]
    set heading [dict create $start -1]
    set queue [list $start]
    set head 0
    set steps [list [list 1 0] [list -1 0] [list 0 1] [list 0 -1]]
    while {$head < [llength $queue]} {
      set cell [lindex $queue $head]
      incr head
      if {$cell == $goal} break
      set i [expr {$cell % $columns}]
      set j [expr {$cell / $columns}]
      set order {0 1 2 3}
      set last [dict get $heading $cell]
      if {$last >= 0} {
        set order [concat $last [lsearch -all -inline -not -exact $order $last]]
      }
      foreach d $order {
        lassign [lindex $steps $d] di dj
        set ii [expr {$i + $di}]
        set jj [expr {$j + $dj}]
        if {$ii < 0 || $jj < 0 || $ii >= $columns || $jj >= $lines} continue
        set next [expr {$jj * $columns + $ii}]
        if {![lindex $free $next] || [dict exists $from $next]} continue
        dict set from $next $cell
        dict set heading $next $d
        lappend queue $next
      }
    }
    if {![dict exists $from $goal]} {
      utl::error FLW 961 "no channel path from [list $a] to [list $b]"
    }
    set path {}
    for {set cell $goal} {$cell >= 0} {set cell [dict get $from $cell]} {
      set i [expr {$cell % $columns}]
      set j [expr {$cell / $columns}]
      set path [linsert $path 0 [list [expr {$x0 + ($i + 0.5) * $grid}] [expr {$y0 + ($j + 0.5) * $grid}]]]
    }
    return $path
  }

  # Points every $step um along a path, leaving the last stretch to the pin
  proc stops {path} {
    variable step
    set found {}
    set travelled 0.0
    set next $step
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] ax ay
      lassign [lindex $path $k] bx by
      set travelled [expr {$travelled + abs($bx - $ax) + abs($by - $ay)}]
      if {$travelled >= $next} {
        lappend found [list $bx $by]
        set next [expr {$next + $step}]
      }
    }
    # No repeater within 10 um of the pin: the last one drives it
    set length $travelled
    if {[llength $found] && $length - ([llength $found] * $step) < 10.0} {
      set found [lrange $found 0 end-1]
    }
    return [list $found $length]
  }

  proc new_buffer {block name x y} {
    variable master
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
  }

  proc safe {name} {
    return [string map {. _ [ _ ] _ \\ {} / _} $name]
  }

  proc boxes {block} {
    set found {}
    foreach inst [partitions $block] {
      set box [$inst getBBox]
      lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return $found
  }

  # Feed a pin from a tap net through the channels: the first buffer beside the tap's driver, so
  # that the tree's net carries only its input, then one every $step um. A chain built for the pin
  # before goes first. Returns {length buffers}.
  proc chain {block pin tap} {
    set name [safe "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    set net [$pin getNet]
    set old {}
    while {$net ne "NULL" && $net ne $tap} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match "feed_*${name}_*" [[$driver getInst] getName]]} break
      lappend old [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    foreach inst $old {
      set out [[$inst findITerm Y] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
    }
    set from [centre [driver_of $tap]]
    set path [channel_path $block [boxes $block] $from [centre $pin]]
    lassign [stops $path] points length
    set points [linsert $points 0 [lindex $path 0]]
    set upstream $tap
    set index 0
    foreach point $points {
      lassign $point x y
      set buffer [new_buffer $block "feed_${name}_$index" $x $y]
      [$buffer findITerm A] connect $upstream
      set upstream [new_net $block "feed_${name}_net$index"]
      [$buffer findITerm Y] connect $upstream
      incr index
    }
    $pin connect $upstream
    return [list $length $index]
  }

  # Rebuild the feed of one partition clock pin through the channels. Returns the buffers added.
  proc feed {block pin} {
    set boxes {}
    foreach inst [partitions $block] {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    # Walk up through the clock net repair's buffers, which feed this pin alone
    set net [$pin getNet]
    set removed {}
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]] || [llength [$net getITerms]] != 2} break
      lappend removed $inst
      set net [[$inst findITerm A] getNet]
    }
    set tap $net
    set driver [driver_of $tap]
    if {$driver eq ""} {
      return 0
    }
    set from [centre $driver]
    set to [centre $pin]
    if {![blocked $boxes $from $to]} {
      return 0
    }
    set name [safe "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    # Take the repair buffers out
    foreach inst $removed {
      foreach iterm [$inst getITerms] {
        set n [$iterm getNet]
        $iterm disconnect
        if {$n ne "NULL" && $n ne $tap && ![$n isSpecial] && [llength [$n getITerms]] == 0 && [llength [$n getBTerms]] == 0} {
          odb::dbNet_destroy $n
        }
      }
      odb::dbInst_destroy $inst
    }
    if {[$pin getNet] ne "NULL"} {
      set old [$pin getNet]
      $pin disconnect
      if {$old ne $tap && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lassign [chain $block $pin $tap] length index
    puts [format "Partition clock feed: %s from %s, %d repair buffers out, %.0f um through the channels, %d buffers" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [[$driver getInst] getName] [llength $removed] $length $index]
    return $index
  }

  # The mean insertion delay of a view's clk pin, in seconds, from the slow view's clock tree paths
  proc view_insertion {master_name} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      if {[file tail $lib] ne "${master_name}_ss.lib"} continue
      set text [read [set stream [open $lib]]]
      close $stream
      set start [string first {pin("clk")} $text]
      if {$start < 0} break
      set end [string first {pin(} $text [expr {$start + 5}]]
      set part [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      set values [regexp -all -inline {clock_tree_path;\s*[^\}]*?values\("([0-9.]+)"\)[^\}]*?\}[^\}]*?values\("([0-9.]+)"\)} $part]
      set times {}
      foreach {all rise fall} $values {
        lappend times $rise $fall
      }
      if {[llength $times] != 4} {
        utl::error FLW 962 "the view $lib gives [llength $times] clock tree path values for clk, not 4"
      }
      # The views are in ps
      return [expr {[tcl::mathop::+ {*}$times] / 4.0 * 1e-12}]
    }
    utl::error FLW 963 "no slow view for $master_name in ADDITIONAL_LIBS"
  }

  # Latest arrival at a pin over the loaded corners, midway between early and late
  proc pin_arrival {pin} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk]} {
      utl::error FLW 964 "no propagated clk arrival at $name"
    }
    return [tcl::mathfunc::max {*}[dict values [dict get $found clk]]]
  }

  # The target arrival for the partitions' registers. In the flow: the mean arrival of the top's
  # port registers on the free tree of clk, which gate_balance.tcl lines the gated branches up
  # with. With target_all = 1 (the ECO): the mean arrival of all the top's registers on clk, which
  # sign-off's port budgets count from. Both were within 3 ps after the tree of this session's
  # top (1,311.0 ps over 8 free port registers, 1,313.6 ps over all 2,237).
  variable target_all 0
  proc target {block} {
    variable target_all
    if {$target_all} {
      set times [dict values [::gate_balance::arrivals]]
      if {![llength $times]} {
        utl::error FLW 966 "no register on clk"
      }
      return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    set ports [dict create]
    foreach name [dict keys [::port_clock_balance::port_registers $block]] {
      dict set ports [string map {\\ {}} $name] 1
    }
    set insts [::port_clock_balance::instances $block]
    set times {}
    dict for {name time} [::gate_balance::arrivals] {
      if {![dict exists $ports $name]} continue
      set clock_pin [[dict get $insts $name] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      if {[::gate_balance::gate_of $clock_pin] ne ""} continue
      lappend times $time
    }
    if {![llength $times]} {
      utl::error FLW 965 "no port register on the free tree of clk"
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }

  # Buffers in a row ahead of a pin
  proc delay_pin {block pin count} {
    lassign [centre $pin] x y
    set name [safe "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    for {set index 0} {$index < $count} {incr index} {
      set existing 0
      while {[$block findInst "feed_delay_${name}_$existing"] ne "NULL"} {
        incr existing
      }
      set buffer [new_buffer $block "feed_delay_${name}_$existing" $x $y]
      set net [$pin getNet]
      [$buffer findITerm A] connect $net
      $pin disconnect
      set out [new_net $block "feed_delay_${name}_net$existing"]
      [$buffer findITerm Y] connect $out
      $pin connect $out
    }
  }

  # Take out one delay buffer above a pin that feeds it alone: the tree builder's, or one that
  # delay_pin put there in an earlier balance (in the fourth top's ECO, slices 1 and 3 stayed 27 ps
  # late because only the tree builder's could go)
  proc hasten_pin {block pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        return 0
      }
      set inst [$driver getInst]
      if {[string match {delaybuf_*} [$inst getName]] || [string match {feed_delay_*} [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
          }
        }
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $input
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        return 1
      }
      set net [[$inst findITerm A] getNet]
    }
    return 0
  }

  # Move a rebuilt feed's tap one level up the tree: its first buffer then hangs on the net that
  # feeds the tap's driver. For a late pin whose tap is shared with other sinks.
  proc retap_pin {block pin} {
    set name [safe "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    set first [$block findInst "feed_${name}_0"]
    if {$first eq "NULL"} {
      return 0
    }
    set input [$first findITerm A]
    set tap [$input getNet]
    set driver [driver_of $tap]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [driver_of $above] eq ""} {
      return 0
    }
    chain $block $pin $above
    puts "Partition clock feed: [[$pin getInst] getName]/[[$pin getMTerm] getName] taps [$above getName] above [[$driver getInst] getName]"
    return 1
  }

  # Parasitics after a change: the placement estimate in the flow; the ECO gives its own
  # command, which reads the sign-off parasitics again and estimates only the new nets.
  variable update {estimate_parasitics -placement}

  proc run {} {
    variable update
    set block [ord::get_db_block]
    set added 0
    foreach inst [partitions $block] {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk ring_clk} || [$pin getNet] eq "NULL"} continue
        incr added [feed $block $pin]
      }
    }
    if {$added} {
      global_connect
      eval $update
    }
    balance
  }

  # Feed every clock sink of the top's own tree (buffers, clock gates, registers) through the
  # channels where its feed crosses a partition, as for a partition's clock pin. On the top of run
  # top-grt-2 the ring clock reached its station's split buffers at x = 552 um from level-4 buffers
  # at x = 314 um across slice 1's column: the global route's parasitics read 874 ps of slew and
  # 291 ps of wire delay on one such net, and the station's hold -153.7 ps, where the placement
  # estimate read +64.3 ps. Sourced in POST_CTS_TCL after the tree's splits, before the balance.
  proc tree {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[string match feed_* [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend sinks $iterm
      }
    }
    set added 0
    set fed 0
    foreach pin $sinks {
      # A sink rebuilt by an earlier feed in this loop may have lost its net
      if {[$pin getNet] eq "NULL"} continue
      set count [feed $block $pin]
      if {$count} {
        incr added $count
        incr fed
      }
    }
    if {$added} {
      global_connect
    }
    puts "Partition clock feed: $fed of [llength $sinks] tree sinks fed through the channels, $added buffers"
    return $added
  }

  # Line each partition's registers up with the top's free port registers
  proc balance {} {
    variable delay_step
    variable goal
    variable update
    set block [ord::get_db_block]
    for {set round 0} {$round < 16} {incr round} {
      set aim [target $block]
      set changed 0
      foreach inst [partitions $block] {
        set pin [$inst findITerm clk]
        set insertion [view_insertion [[$inst getMaster] getName]]
        set arrival [pin_arrival $pin]
        set offset [expr {$arrival + $insertion - $aim}]
        puts [format "Partition clock feed: %s clk at %.1f ps, registers at %.1f ps, %+.1f ps from the port registers' %.1f ps" \
          [$inst getName] [expr {$arrival * 1e12}] [expr {($arrival + $insertion) * 1e12}] \
          [expr {$offset * 1e12}] [expr {$aim * 1e12}]]
        if {abs($offset) < $goal} continue
        if {$offset < 0} {
          set count [expr {int(round(-$offset / $delay_step))}]
          if {$count < 1} continue
          delay_pin $block $pin $count
          puts "Partition clock feed: $count buffers ahead of [$inst getName]/clk"
          incr changed
        } elseif {[hasten_pin $block $pin]} {
          puts "Partition clock feed: one delay buffer above [$inst getName]/clk taken out"
          incr changed
        } elseif {[retap_pin $block $pin]} {
          incr changed
        }
      }
      if {!$changed} break
      global_connect
      eval $update
    }
  }
}
