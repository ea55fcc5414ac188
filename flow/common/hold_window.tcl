# Hold repair inside a narrow setup window
#
# The slice's input pin registers take their data through four hold buffers already: with the
# input budget's -min 0 counted from the mean clock arrival, and the pin registers clocked about
# 25 ps after the mean, hold at FF missed by up to 5.6 ps on 23 endpoints while setup at SS kept
# about 20 ps (runs/slice-route-5.rst). repair_timing -hold inserted no buffer on them (RSZ-0064):
# each of its buffers costs about 30 ps at SS for 11 ps at FF. hold_window::run tries, for each
# endpoint still under the hold margin, the listed chains of buffers ahead of its pin, from the
# shortest delay up, and keeps the first with which the endpoint has hold_margin of hold slack and
# setup slack of at least setup_margin; an endpoint that no chain serves keeps no buffer and is
# reported. A chain of two SLVT buffers sits between one SLVT and one RVT buffer: on the routed
# slice-wake-1, core_reset_pin's window (setup 44.3 ps, hold -9.8 ps) took one SLVT buffer to hold
# -1.5 ps and one RVT buffer to setup -0.3 ps.
# Cell swaps (the pin register's other scan flops, SLVT-to-RVT moves of the path's buffers) were
# tried and taken out: after replace_cell in the ECO session on sign-off's parasitics the slice's
# worst setup read -1.46 ns (not traced further), where insert_buffer's cells time as expected.
# Needs both corners loaded and the parasitics read; the new cells are legalized by the caller.
namespace eval hold_window {
  variable chains {
    {BUFx2_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  }

  proc pin_slacks {pin} {
    return [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }

  # Take the buffer that drives the pin out again, by name of the pin
  proc take_out {name} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set before [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    disconnect_pin $net $pin
    connect_pin $before $pin
    delete_instance $buffer
    delete_net $net
  }

  proc run {hold_margin setup_margin} {
    variable chains
    # Only the chains of the level's flavours (the slice's ASAP7_USE_VT has no LVT)
    set usable {}
    foreach chain $chains {
      set ok 1
      foreach cell $chain {
        if {[get_lib_cells -quiet */$cell] eq ""} {
          set ok 0
        }
      }
      if {$ok} {
        lappend usable $chain
      }
    }
    if {![llength $usable]} {
      utl::error FLW 1000 "hold_window: none of its buffer cells is loaded"
    }
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      lappend endpoints [get_full_name $pin]
    }
    set endpoints [lsort -unique $endpoints]
    puts "Hold window: [llength $endpoints] register pins under the hold margin of $hold_margin ps"
    set added 0
    set left 0
    foreach name $endpoints {
      set pin [get_pins $name]
      lassign [pin_slacks $pin] setup hold
      if {$hold >= $hold_margin} {
        continue
      }
      set kept ""
      set done 0
      foreach chain $usable {
        foreach cell $chain {
          # insert_buffer names the cell itself (a number is appended to the name given)
          insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name hold_window
        }
        lassign [pin_slacks $pin] new_setup new_hold
        if {[llength $chain]} {
          puts [format "Hold window: %s with %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $name [join $chain +] $setup $new_setup $hold $new_hold]
        }
        if {$new_hold >= $hold_margin && $new_setup >= $setup_margin} {
          set kept $chain
          set done 1
          break
        }
        foreach cell $chain {
          take_out $name
        }
      }
      if {!$done} {
        lassign [pin_slacks $pin] new_setup new_hold
        puts [format "Hold window: %s keeps no buffer (setup %.1f ps, hold %.1f ps)" $name $new_setup $new_hold]
        incr left
        continue
      }
      incr added [llength $kept]
    }
    puts "Hold window: $added buffers added, $left pins left"
  }
}
