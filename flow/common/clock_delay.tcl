# Clock named registers later in an ECO, within the port skew bar
#
# The routed slice (run slice-wake-1) missed setup by 16.0 ps at SS at the input pin register of
# iss_pop: its data path from the pin is 123 ps, but its clock arrives 113 ps before that of the
# register that the input budget counts from, since its clock buffer hangs one level above the
# leaves. As late_capture.tcl does before global routing, clock_delay::run puts buffers ahead of the
# clock pin of each named register, one at a time, while its setup slack is under the goal, its
# clock stays within limit_ps after the mean clock arrival of the registers, and its hold slack
# stays at or over hold_margin_ps; a buffer that breaks a bound is taken out again. Needs the
# parasitics read and the clocks propagated; the new cells are legalized by the caller (eco.tcl).
namespace eval clock_delay {
  variable cell BUFx2_ASAP7_75t_R

  proc mean_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 1001 "clock_delay: no register clock arrival"
    }
    return [expr {$sum / $count}]
  }

  # Worst setup and hold slack over the register's data and scan inputs (ps)
  proc slacks {name} {
    set setup Inf
    set hold Inf
    foreach pin [get_pins -quiet [list $name/D $name/SI $name/SE]] {
      set s [get_property $pin slack_max]
      set h [get_property $pin slack_min]
      if {$s ne "" && $s < $setup} { set setup $s }
      if {$h ne "" && $h < $hold} { set hold $h }
    }
    return [list $setup $hold]
  }

  # Take the buffer that drives the clock pin out again
  proc take_out {clock_pin} {
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set buffer [get_cells -of_objects $driver]
    set leaf [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    disconnect_pin $net $clock_pin
    connect_pin $leaf $clock_pin
    delete_instance $buffer
    delete_net $net
  }

  proc run {registers limit_ps setup_goal_ps hold_margin_ps} {
    variable cell
    set mean [mean_arrival]
    set added 0
    # Names are glob patterns (string match), so that a name with a dollar sign passes make and the shell
    set names {}
    foreach pattern $registers {
      set found 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
          lappend names [$inst getName]
          incr found
        }
      }
      if {!$found} {
        utl::error FLW 1002 "clock_delay: no register matches $pattern"
      }
    }
    foreach name $names {
      set clock_pin [get_pins $name/CLK]
      set start [get_property $clock_pin arrival_max_rise]
      lassign [slacks $name] setup hold
      set setup_start $setup
      for {set step 0} {$step < 6 && $setup < $setup_goal_ps} {incr step} {
        set buffer clock_delay_$added
        insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] -buffer_name $buffer \
          -net_name ${buffer}_net
        set arrival [get_property $clock_pin arrival_max_rise]
        lassign [slacks $name] new_setup new_hold
        if {$arrival - $mean > $limit_ps || $new_hold < $hold_margin_ps || $new_setup <= $setup} {
          take_out $clock_pin
          break
        }
        set setup $new_setup
        incr added
      }
      set end [get_property $clock_pin arrival_max_rise]
      lassign [slacks $name] setup hold
      puts [format "Clock delay: %s clock from %+.1f to %+.1f ps of the mean, setup %.1f to %.1f ps, hold %.1f ps" \
        $name [expr {$start - $mean}] [expr {$end - $mean}] $setup_start $setup $hold]
    }
    puts "Clock delay: $added buffers"
    return $added
  }
}
