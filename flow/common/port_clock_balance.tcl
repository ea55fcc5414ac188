# Clock the port registers near the mean arrival
#
# Sign-off holds every register on a port path within 5% of the period of the mean clock
# arrival (ASAP7), and the port budgets count from that mean. The tree builder balances the
# gated branches against the free ones coarsely: in the slice, the registers on the free clock
# (the pin registers, the output registers and the ring station's core side) came out 26 to 71 ps
# after the mean, which cost 46 ps of hold at the input pins and 44 ps of setup at the outputs.
# The free branch hangs under a chain of eight delay buffers of about 33 ps each.
#
# Two moves, both inside one clock domain (the same gate or port above the leaf):
# - A chain of the tree builder's delay buffers above port registers that are late on average
#   loses as many buffers as centre those registers on the mean.
# - A port register that is still off by more than the goal moves, alone, to the nearest leaf
#   net of its domain whose registers are clocked closer to the mean.
# - A port register still early by more than 40 ps gets a small buffer of its own ahead of its
#   clock pin.
# Sourced in POST_CTS_TCL after the SRAM clock pins are back, before the constraints are read
# with the built tree. Needs parasitics estimated and the clocks propagated.

namespace eval port_clock_balance {
  variable changed_nets {}
  variable goal 25e-12
  variable radius 40.0
  variable far_goal 40e-12
  variable delay_master BUFx2_ASAP7_75t_R

  # Registers on port paths: reached from an input, or reaching an output, through
  # combinational cells only. scan_en is held by case analysis in the func mode.
  proc port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port in {clk ring_clk scan_en}} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set inward [expr {[$bterm getIoType] eq "INPUT"}]
      set queue [list $net]
      set seen [dict create [$net getName] 1]
      for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
          foreach iterm [$current getITerms] {
            # inward: follow loads; outward: follow drivers
            if {$inward == [$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
              continue
            }
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
              dict set found [$inst getName] 1
              continue
            }
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                continue
              }
              if {$inward ? [$other isOutputSignal] : [$other isInputSignal]} {
                if {![dict exists $seen [$other_net getName]]} {
                  dict set seen [$other_net getName] 1
                  lappend next $other_net
                }
              }
            }
          }
        }
        set queue $next
      }
    }
    return $found
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc is_buffer {inst} {
    return [string match {BUFx*} [[$inst getMaster] getName]]
  }

  # The gate or port that a clock net hangs from, through plain buffers
  proc domain_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} {
        return "cell:[$inst getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Offset of each register's clock pin (midway of early and late, worst corner) from its
  # clock's mean over all its registers
  proc offsets {} {
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
      set times [dict create]
      dict for {pin corners} $pins {
        set values [dict values $corners]
        dict set times [sta::get_full_name [$pin instance]] [tcl::mathfunc::max {*}$values]
      }
      set mean [mean_of [dict values $times]]
      puts [format "Port clocks: %s mean %.1f ps over %d registers" $clock [expr {$mean * 1e12}] [dict size $times]]
      dict for {name time} $times {
        dict set found $name [expr {$time - $mean}]
      }
    }
    return $found
  }

  # The delaybuf_* buffers in a row above a leaf net, nearest the leaf first
  proc delay_chain {net} {
    set chain {}
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} {
        break
      }
      if {[string match {delaybuf_*} [$inst getName]]} {
        lappend chain $inst
      } elseif {[llength $chain]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    return $chain
  }

  proc arrival_at {inst} {
    set pin [get_pins [odb_name [$inst getName]]/Y]
    return [expr {[get_property $pin arrival_max_rise] * 1e-12}]
  }

  # Join a buffer's output net to its input net and delete the buffer
  proc remove_chain_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    puts "Port clocks: took out [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  proc mean_of {values} {
    if {![llength $values]} {
      return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  proc odb_name {name} {
    return [string map {\\ {}} $name]
  }

  # The port registers' figures
  proc summary {label ports} {
    set offs [offsets]
    set worst 0.0
    set over 0
    set count 0
    dict for {name off} $offs {
      if {![dict exists $ports $name]} {
        continue
      }
      incr count
      if {abs($off) > abs($worst)} {
        set worst $off
      }
      if {abs($off) > $port_clock_balance::goal} {
        incr over
      }
    }
    puts [format "Port clocks %s: %d port registers, worst %+.1f ps, %d over %.0f ps" \
      $label $count [expr {$worst * 1e12}] $over [expr {$port_clock_balance::goal * 1e12}]]
    return $offs
  }

  # odb instances by their names without escapes
  proc instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
      dict set found [odb_name [$inst getName]] $inst
    }
    return $found
  }


  # Port registers still early by more than the far goal get a buffer of their own ahead of
  # their clock pins, up to three deep
  proc delay_early {block insts ports times {prefix port_clock_delay} {estimate 1}} {
    variable far_goal
    variable delay_master
    set master [[ord::get_db] findMaster $delay_master]
    set added_buffers 0
    for {set round 0} {$round < 3} {incr round} {
      set early {}
      dict for {name off} $times {
        if {[dict exists $ports $name] && $off < -$far_goal} {
          lappend early $name
        }
      }
      if {![llength $early]} {
        break
      }
      foreach name $early {
        set inst [dict get $insts $name]
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master ${prefix}_$added_buffers]
        set net [odb::dbNet_create $block ${prefix}_net_$added_buffers]
        $net setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        incr added_buffers
        lappend ::port_clock_balance::changed_nets $leaf $net
        puts [format "Port clocks: %s gets delay buffer [$buffer getName] (%+.1f ps)" $name [expr {[dict get $times $name] * 1e12}]]
      }
      global_connect
      if {$estimate} {
        estimate_parasitics -placement
      }
      set times [summary "delayed $round" $ports]
    }
    return $times
  }

  proc run {} {
    variable goal
    variable radius
    variable far_goal
    variable delay_master
    set block [ord::get_db_block]
    set ports [dict create]
    foreach name [dict keys [port_registers $block]] {
      dict set ports [odb_name $name] 1
    }
    set insts [instances $block]
    set times [summary before $ports]
    set mean 0.0

    # Delay chains above the port registers
    # The tree builder balances a branch by a chain of delaybuf_* buffers at its top. A chain
    # whose port registers are late on average loses as many buffers as centres them.
    set chains [dict create]
    dict for {name off} $times {
      if {![dict exists $ports $name] || ![dict exists $insts $name]} {
        continue
      }
      set clock_pin [[dict get $insts $name] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set chain [delay_chain [$clock_pin getNet]]
      if {[llength $chain]} {
        dict lappend chains [[lindex $chain 0] getName] $off
        dict set chain_buffers [[lindex $chain 0] getName] $chain
      }
    }
    set trimmed 0
    dict for {key offs} $chains {
      set chain [dict get $chain_buffers $key]
      set late [mean_of $offs]
      set first [arrival_at [lindex $chain end]]
      set last [arrival_at [lindex $chain 0]]
      if {[llength $chain] < 2} {
        continue
      }
      set step [expr {($last - $first) / ([llength $chain] - 1)}]
      set count [expr {min([llength $chain], int(round($late / $step)))}]
      puts [format "Port clocks: chain of %d delay buffers ending at %s, %.1f ps a buffer, %d port registers %+.1f ps on average: %d to take out" \
        [llength $chain] $key [expr {$step * 1e12}] [llength $offs] [expr {$late * 1e12}] [expr {max($count, 0)}]]
      if {$late <= $goal || $count < 1} {
        continue
      }
      # Take out the buffers nearest the source
      foreach buffer [lrange [lreverse $chain] 0 [expr {$count - 1}]] {
        remove_chain_buffer $buffer
        incr trimmed
      }
    }
    puts "Port clocks: took out $trimmed delay buffers"
    estimate_parasitics -placement
    set times [summary trimmed $ports]

    # Mean offset of every leaf net, its domain and its driver's place
    set leaf_mean [dict create]
    set leaf_domain [dict create]
    set leaf_xy [dict create]
    set by_leaf [dict create]
    dict for {name time} $times {
      if {![dict exists $insts $name]} {
        continue
      }
      set inst [dict get $insts $name]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      dict lappend by_leaf [[$clock_pin getNet] getName] [expr {$time - $mean}]
    }
    dict for {leaf_name offsets} $by_leaf {
      set leaf [$block findNet $leaf_name]
      set driver [driver_of $leaf]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        continue
      }
      dict set leaf_mean $leaf_name [mean_of $offsets]
      dict set leaf_domain $leaf_name [domain_of $leaf]
      dict set leaf_xy $leaf_name [lrange [$driver getAvgXY] 1 2]
    }

    # Move the port registers that are still off to a better leaf nearby: first within the
    # radius, then those still near the sign-off bar within twice that
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set added [dict create]
    foreach {pass_goal pass_radius} [list $goal $radius $far_goal [expr {2 * $radius}]] {
    dict for {name time} $times {
      if {![dict exists $ports $name]} {
        continue
      }
      set off [expr {$time - $mean}]
      if {abs($off) <= $pass_goal} {
        continue
      }
      set inst [dict get $insts $name]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set own [[$clock_pin getNet] getName]
      if {![dict exists $leaf_domain $own]} {
        continue
      }
      set domain [dict get $leaf_domain $own]
      lassign [lrange [$clock_pin getAvgXY] 1 2] x y
      # The register's own offset against its leaf's mean carries over to the new leaf
      set own_mean [dict get $leaf_mean $own]
      set best ""
      set best_off $off
      dict for {leaf_name leaf_off} $leaf_mean {
        if {$leaf_name eq $own || [dict get $leaf_domain $leaf_name] ne $domain} {
          continue
        }
        if {[dict exists $added $leaf_name] && [dict get $added $leaf_name] >= 6} {
          continue
        }
        lassign [dict get $leaf_xy $leaf_name] lx ly
        if {(abs($lx - $x) + abs($ly - $y)) / double($dbu) > $pass_radius} {
          continue
        }
        set new_off [expr {$off - $own_mean + $leaf_off}]
        if {abs($new_off) + 5e-12 < abs($best_off)} {
          set best $leaf_name
          set best_off $new_off
        }
      }
      if {$best eq ""} {
        puts [format "Port clocks: %s stays at %+.1f ps (no better leaf within %.0f um)" $name [expr {$off * 1e12}] $pass_radius]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [$block findNet $best]
      dict incr added $best
      dict set times $name $best_off
      incr moved
      puts [format "Port clocks: %s from %s to %s (%+.1f to about %+.1f ps)" $name $own $best \
        [expr {$off * 1e12}] [expr {$best_off * 1e12}]]
    }
    }

    puts "Port clocks: moved $moved port registers"
    estimate_parasitics -placement
    set times [summary moved $ports]

    set times [delay_early $block $insts $ports $times]
    summary after $ports
  }
}

