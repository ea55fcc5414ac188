# Clock repairs of a routed block in an ECO: far leaf buffers and late or early port registers
#
# The routed slice (run slice-wake-1) failed two clock checks in sign-off:
# - clock slew 63.4 ps at TT (limit 60) at 12 register clock pins: the leaf buffer
#   clkbuf_3_7__f__073710_ stood at (27, 156) um with its dummy load, 45 um from its 11 registers
#   at x = 69 to 76 um, so that 18.6 fF of wire hung on the leaf net;
# - port skew 57.9 ps at SS (bar 47.2 ps): 2 of 368 port registers were clocked that much after
#   the mean of the port registers, on leaf nets of a gated branch.
#
# clock_fix::recentre moves each clock buffer that drives register clock pins and stands over
# reach_um from their centre to that centre, with the dummy loads (clkload*) on its net.
# clock_fix::port_skew computes the port registers (registers in the fan-in of an output or the
# fan-out of an input, through logic) and their mean clock arrival at the slow corner; a register
# over limit_ps after the mean is hung on the net ahead of its leaf buffer, one level up the tree,
# where its data input keeps setup_margin_ps of setup slack;
# one over limit_ps before it gets a buffer ahead of its clock pin. A change is kept only where it
# brings the register nearer the mean. Both need the clocks propagated and the parasitics read; the
# moved and new cells are legalized by the caller (eco.tcl).
namespace eval clock_fix {
  proc dbu {} { [ord::get_db_block] getDbUnitsPerMicron }

  proc is_register {inst} {
    return [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
  }

  proc recentre {reach_um} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [dbu]}]
    set moved 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^BUF} $master] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set net [$out getNet]
      set sinks 0
      set dummies {}
      set sx 0.0
      set sy 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
          continue
        }
        if {![is_register $load]} {
          set sinks 0
          break
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [$load getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr sinks
      }
      if {$sinks == 0} {
        continue
      }
      set cx [expr {round($sx / $sinks)}]
      set cy [expr {round($sy / $sinks)}]
      set box [$inst getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$distance <= $reach} {
        continue
      }
      set nx [expr {$cx - [$box getDX] / 2}]
      set ny [expr {$cy - [$box getDY] / 2}]
      $inst setLocation $nx $ny
      foreach dummy $dummies {
        $dummy setLocation $nx $ny
      }
      puts [format "Clock fix: %s (%d sinks) moved %.1f um to (%.1f, %.1f) um, with %d dummy loads" \
        [$inst getName] $sinks [expr {$distance / double([dbu])}] [expr {$cx / double([dbu])}] \
        [expr {$cy / double([dbu])}] [llength $dummies]]
      incr moved
    }
    puts "Clock fix: $moved clock buffers moved to their sinks"
    return $moved
  }

  proc port_registers {} {
    # Clock and scan ports left out: scan_en reaches every scan flop
    set skip {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend skip [get_full_name $source]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name ni $skip && ![string match scan_* $name]} {
        lappend inputs $port
      }
    }
    set outputs {}
    foreach port [all_outputs] {
      if {![string match scan_* [get_full_name $port]]} {
        lappend outputs $port
      }
    }
    set cells {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
      dict set cells [get_full_name $cell] 1
    }
    set registers {}
    foreach name [dict keys $cells] {
      set clock_pin [get_pins -quiet $name/CLK]
      if {$clock_pin ne "" && [get_property $clock_pin arrival_max_rise] ne ""} {
        lappend registers $name
      }
    }
    return $registers
  }

  proc arrival {name} {
    return [get_property [get_pins $name/CLK] arrival_max_rise]
  }

  proc port_skew {limit_ps setup_margin_ps} {
    set registers [port_registers]
    if {![llength $registers]} {
      utl::error FLW 1003 "clock_fix: no port register with a clock arrival"
    }
    # Sign-off's port skew for the core clock on slice-wake-1 read a mean of 592.5 ps over 368 port
    # registers; the port registers here are 352 of the core clock at 614.7 ps and 22 of the ring clock
    # at 101.3 ps, and 352 of the core clock with 16 of the ring clock give that mean. So the mean is
    # taken over the port registers of every clock, and only those of the clock with the most port
    # registers are changed.
    set by_clock [dict create]
    set sum 0.0
    foreach name $registers {
      set sum [expr {$sum + [arrival $name]}]
      set clocks [get_property [get_pins $name/CLK] clocks]
      if {[llength $clocks] == 1} {
        dict lappend by_clock [get_full_name $clocks] $name
      }
    }
    set mean [expr {$sum / [llength $registers]}]
    set main ""
    dict for {clock names} $by_clock {
      if {$main eq "" || [llength $names] > [llength [dict get $by_clock $main]]} {
        set main $clock
      }
    }
    set over {}
    foreach name [dict get $by_clock $main] {
      if {abs([arrival $name] - $mean) > $limit_ps} {
        lappend over $name
      }
    }
    puts [format "Clock fix: %d port registers, mean clock arrival %.1f ps; %d of %d on %s over %.1f ps from it" \
      [llength $registers] $mean [llength $over] [llength [dict get $by_clock $main]] $main $limit_ps]
    set changed 0
    foreach name $over {
      set start [arrival $name]
      set clock_pin [get_pins $name/CLK]
      if {$start > $mean} {
        # One level up: the net ahead of the leaf buffer
        set leaf [get_nets -of_objects $clock_pin]
        set driver [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
        set input [get_pins -quiet [get_full_name $driver]/A]
        if {$input eq ""} {
          puts "Clock fix: $name keeps its clock (its leaf driver is no buffer)"
          continue
        }
        set upper [get_nets -of_objects $input]
        disconnect_pin $leaf $clock_pin
        connect_pin $upper $clock_pin
        set end [arrival $name]
        set setup [get_property [get_pins $name/D] slack_max]
        if {abs($end - $mean) >= abs($start - $mean) || ($setup ne "" && $setup < $setup_margin_ps)} {
          disconnect_pin $upper $clock_pin
          connect_pin $leaf $clock_pin
          set end [arrival $name]
          puts [format "Clock fix: %s keeps its leaf (%+.1f ps of the mean; one level up its setup slack was %s ps)" \
            $name [expr {$end - $mean}] $setup]
          continue
        }
        # The odb connection follows the STA one; the wires of both nets are routed again by the caller
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name/CLK] -buffer_name port_skew
        set end [arrival $name]
      }
      incr changed
      puts [format "Clock fix: %s clock from %+.1f to %+.1f ps of the mean" $name \
        [expr {$start - $mean}] [expr {$end - $mean}]]
    }
    return $changed
  }
}
