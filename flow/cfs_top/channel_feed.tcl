# Signal feeds through the channels
#
# Placement, its repair and the tree estimate a net as a Steiner tree of straight wires. Across a
# partition only M7 runs (the partitions take M1 to M6, and M7 is vertical), so a net whose
# straight wires cross a partition is routed round it through the channels, longer than the
# estimate, and the repair buffers that the estimate asked for are legalized off the partition
# wherever room is found. In the third routed top the east region fed slice 2's request pins,
# on its east edge in the column channel, round slice 3: one BUFx10 drove u_slice2/rq_steps[30]
# with 973 ps of slew, and slice 2's gather outputs missed setup by 80 ps (review row S20).
#
# After global placement, before the placement repair, each sink whose straight route from the
# net's driver would cross a partition (either L-shaped route crosses one) is fed by a chain of
# buffers along the
# shortest path through the channels instead, one every $step um, the first beside the driver.
# Only nets between a slice's pins and the top's own cells or ports are chained. Chaining every
# net that crosses a partition (1,734 chains, 5,291 buffers) put about 130 chains along the
# middle channel between slices 0 and 2, where the shortest paths from the encoder to the east
# region all run, and global routing overflowed there (2,832 overflows after 30 iterations); the
# router spreads the other nets over the edge channels itself.
# Sinks on one partition, or within $cluster um of each other among the top's cells, share a
# chain, whose last buffer drives them all. The placement repair, the tree's repair and the
# repair after global routing then size the chain on wires that follow the route.
# Sourced in POST_GLOBAL_PLACE_TCL.

namespace eval channel_feed {
  variable master BUFx4_ASAP7_75t_R
  # Repeater spacing along a chain, in um
  variable step 60.0
  # Grid of the channel search, in um
  variable grid 2.0
  # Top cells within this many um share a chain
  variable cluster 30.0
  # A net with more sink groups than this is left to repair (and listed)
  variable max_groups 48

  proc um {dbu} { return [ord::dbu_to_microns $dbu] }
  proc dbu {um} { return [ord::microns_to_dbu $um] }

  proc partitions {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc boxes {block} {
    set found {}
    foreach inst [partitions $block] {
      set box [$inst getBBox]
      lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return $found
  }

  # Does the axis-parallel segment from a to b run through a partition's interior?
  proc crosses {boxes ax ay bx by} {
    set sx0 [expr {min($ax, $bx)}]
    set sx1 [expr {max($ax, $bx)}]
    set sy0 [expr {min($ay, $by)}]
    set sy1 [expr {max($ay, $by)}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$sx1 > $x0 + 1.0 && $sx0 < $x1 - 1.0 && $sy1 > $y0 + 1.0 && $sy0 < $y1 - 1.0} {
        return 1
      }
    }
    return 0
  }

  # Either L-shaped route from a to b crosses a partition. The placement repair buffers a net
  # along one of them: in this session's fourth top, slices 0 and 2 took scan_en from one buffer
  # in the south edge channel, placed on the L that crosses slice 2, and global routing could not
  # take that net over the slice (359 overflows on each of two such nets).
  proc blocked {boxes a b} {
    lassign $a ax ay
    lassign $b bx by
    if {[crosses $boxes $ax $ay $bx $ay] || [crosses $boxes $bx $ay $bx $by]} {
      return 1
    }
    return [expr {[crosses $boxes $ax $ay $ax $by] || [crosses $boxes $ax $by $bx $by]}]
  }

  # Position of a pin: a partition pin or port by its shape, a cell's pin by its instance
  proc where {term} {
    if {[string match {*dbBTerm*} $term]} {
      set box [$term getBBox]
    } elseif {[[[$term getInst] getMaster] isBlock]} {
      set box [$term getBBox]
    } else {
      set box [[$term getInst] getBBox]
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # The free grid of the channels and the open regions: outside every partition, 1 um clear
  variable free {}
  variable columns 0
  variable lines 0
  variable x0 0.0
  variable y0 0.0

  proc build_grid {block boxes} {
    variable free
    variable columns
    variable lines
    variable x0
    variable y0
    variable grid
    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set columns [expr {int(ceil([um [$core dx]] / $grid))}]
    set lines [expr {int(ceil([um [$core dy]] / $grid))}]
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
  }

  # The free grid cell nearest to a point, or -1
  proc nearest_free {point} {
    variable free
    variable columns
    variable lines
    variable x0
    variable y0
    variable grid
    lassign $point x y
    set i [expr {min($columns - 1, max(0, int(floor(($x - $x0) / $grid))))}]
    set j [expr {min($lines - 1, max(0, int(floor(($y - $y0) / $grid))))}]
    # A cell that global placement left over a partition can lie up to half its width inside
    for {set r 0} {$r < max($columns, $lines)} {incr r} {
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

  # Breadth-first search from one cell until every goal is reached. It keeps its heading where it
  # can, so that paths turn rarely. Returns the list of parents (-1 for the start, -2 unreached).
  proc search {start goals} {
    variable free
    variable columns
    variable lines
    set count [expr {$columns * $lines}]
    set from [lrepeat $count -2]
    set heading [lrepeat $count -1]
    lset from $start -1
    set left [dict create]
    foreach goal $goals {
      dict set left $goal 1
    }
    dict unset left $start
    set queue [list $start]
    set head 0
    set di {1 -1 0 0}
    set dj {0 0 1 -1}
    # Directions to try, the last heading first
    set orders {{0 1 2 3} {0 1 2 3} {1 0 2 3} {2 0 1 3} {3 0 1 2}}
    while {$head < [llength $queue] && [dict size $left]} {
      set cell [lindex $queue $head]
      incr head
      set i [expr {$cell % $columns}]
      set j [expr {$cell / $columns}]
      foreach d [lindex $orders [expr {[lindex $heading $cell] + 1}]] {
        set ii [expr {$i + [lindex $di $d]}]
        set jj [expr {$j + [lindex $dj $d]}]
        if {$ii < 0 || $jj < 0 || $ii >= $columns || $jj >= $lines} continue
        set next [expr {$jj * $columns + $ii}]
        if {[lindex $from $next] != -2 || ![lindex $free $next]} continue
        lset from $next $cell
        lset heading $next $d
        lappend queue $next
        if {[dict exists $left $next]} {
          dict unset left $next
        }
      }
    }
    return $from
  }

  # The path from the search's start to a goal, as points in um
  proc path_to {from goal} {
    variable columns
    variable x0
    variable y0
    variable grid
    if {[lindex $from $goal] == -2} {
      return {}
    }
    set path {}
    for {set cell $goal} {$cell >= 0} {set cell [lindex $from $cell]} {
      set i [expr {$cell % $columns}]
      set j [expr {$cell / $columns}]
      lappend path [list [expr {$x0 + ($i + 0.5) * $grid}] [expr {$y0 + ($j + 0.5) * $grid}]]
    }
    return [lreverse $path]
  }

  # Points every $step um along a path, the first at its start; none within 15 um of its end
  proc stops {path} {
    variable step
    set found [list [lindex $path 0]]
    set travelled 0.0
    set next $step
    set marks {}
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] ax ay
      lassign [lindex $path $k] bx by
      set travelled [expr {$travelled + abs($bx - $ax) + abs($by - $ay)}]
      if {$travelled >= $next} {
        lappend found [list $bx $by]
        lappend marks $travelled
        set next [expr {$next + $step}]
      }
    }
    if {[llength $marks] && $travelled - [lindex $marks end] < 15.0} {
      set found [lrange $found 0 end-1]
    }
    return [list $found $travelled]
  }

  proc is_clock_net {net} {
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk ring_clk CLK}} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk ring_clk}} {
        return 1
      }
    }
    return 0
  }

  # Is a pin on a partition, or on a slice?
  proc on_block {term} {
    return [expr {![string match {*dbBTerm*} $term] && [[[$term getInst] getMaster] isBlock]}]
  }
  proc on_slice {term} {
    return [expr {[on_block $term] && [[[$term getInst] getMaster] getName] eq "cfs_slice"}]
  }

  # The driver and the sinks of a net
  proc ends {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend sinks $bterm
      }
    }
    return [list $driver $sinks]
  }

  proc run {} {
    variable master
    variable cluster
    variable max_groups
    variable grid
    set block [ord::get_db_block]
    # Timing-driven global placement leaves its own repair buffers (place*), laid out along the
    # straight estimate: a chain built to the first of them ended there, and the rest still ran
    # round the slice in between (slice 2's ga_data[160] went on through five more buffers and
    # 400 um of wire to its gather register). They go first, and the placement repair buffers
    # the nets again, chains included.
    set placed_buffers {}
    foreach inst [$block getInsts] {
      if {[regexp {^place[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] ne "" && \
          [string match {BUF*} [[$inst getMaster] getName]]} {
        lappend placed_buffers [$inst getName]
      }
    }
    # remove_buffers is not used: given names it strips every buffer in the design (the fourth
    # top of this session lost all 26,314, the ports' buffers among them, and 590 output ports
    # were left on unbuffered wires of up to 300 um), and given instances it still took 14,513
    # for 6,337. Each buffer's loads go back on its input net instead; one that drives a port
    # stays.
    set removed 0
    foreach name $placed_buffers {
      set inst [$block findInst $name]
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} continue
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
    puts "Channel feed: $removed of [llength $placed_buffers] buffers of global placement removed"
    set boxes [boxes $block]
    build_grid $block $boxes
    set cell [[ord::get_db] findMaster $master]
    set chains 0
    set buffers 0
    set moved 0
    set total 0.0
    set skipped {}
    set counter 0
    # The nets are listed first, since the chains add nets
    set nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [is_clock_net $net]} continue
      lappend nets $net
    }
    foreach net $nets {
      lassign [ends $net] driver sinks
      if {$driver eq "" || ![llength $sinks]} continue
      set from_point [where $driver]
      # Group the sinks that the driver reaches only across a partition
      set groups [dict create]
      set from_slice [on_slice $driver]
      foreach sink $sinks {
        set to_slice [on_slice $sink]
        # Only nets between a slice's pins and the top's own cells or ports
        if {$from_slice == $to_slice || [on_block $driver] && [on_block $sink]} continue
        set point [where $sink]
        if {![blocked $boxes $from_point $point]} continue
        if {$to_slice} {
          set key "P [[$sink getInst] getName]"
        } else {
          lassign $point x y
          set key [format "C %d %d" [expr {int($x / $cluster)}] [expr {int($y / $cluster)}]]
        }
        dict lappend groups $key $sink
      }
      if {![dict size $groups]} continue
      if {[dict size $groups] > $max_groups} {
        lappend skipped "[$net getName] ([dict size $groups] groups)"
        continue
      }
      set start [nearest_free $from_point]
      set goals {}
      dict for {key members} $groups {
        set sx 0.0
        set sy 0.0
        foreach sink $members {
          lassign [where $sink] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set goal [nearest_free [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
        dict set groups $key [list $members $goal]
        lappend goals $goal
      }
      if {$start < 0 || -1 in $goals} {
        utl::error FLW 970 "no free channel cell at an end of [$net getName] (driver at [list $from_point])"
      }
      set from [search $start $goals]
      dict for {key entry} $groups {
        lassign $entry members goal
        set path [path_to $from $goal]
        if {![llength $path]} {
          utl::error FLW 971 "no channel path for [$net getName] to $key"
        }
        lassign [stops $path] points length
        set upstream $net
        foreach point $points {
          lassign $point x y
          while {[$block findInst "chan_feed_$counter"] ne "NULL"} {
            incr counter
          }
          set name "chan_feed_$counter"
          incr counter
          set buffer [odb::dbInst_create $block $cell $name]
          $buffer setLocation [dbu [expr {$x - 0.5 * [um [$cell getWidth]]}]] \
            [dbu [expr {$y - 0.5 * [um [$cell getHeight]]}]]
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $upstream
          set upstream [odb::dbNet_create $block "${name}_net"]
          $upstream setSigType SIGNAL
          [$buffer findITerm Y] connect $upstream
          incr buffers
        }
        foreach sink $members {
          $sink disconnect
          $sink connect $upstream
          incr moved
        }
        incr chains
        set total [expr {$total + $length}]
      }
    }
    puts [format "Channel feed: %d chains, %d sinks, %d buffers, %.0f um through the channels" \
      $chains $moved $buffers $total]
    foreach entry $skipped {
      puts "Channel feed: left to repair: $entry"
    }
    if {$buffers} {
      global_connect
    }
  }
}
