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

  # Slow the pin's data path by a few ps: buffers on its worst hold path that drive one load each
  # move from SLVT to RVT, one at a time, each kept while the pin's setup slack stays at or over
  # setup_margin, until its hold slack reaches hold_margin. Returns the number of cells changed.
  proc swap_path {name hold_margin setup_margin} {
    set pin [get_pins $name]
    set swapped 0
    set path [find_timing_paths -path_delay min -to $pin]
    if {$path eq ""} {
      return 0
    }
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach cell $cells {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {^(BUF[^_]*_ASAP7_75t)_SL$} $master -> stem]} {
        continue
      }
      set out [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
      if {[llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"]] != 1} {
        continue
      }
      if {[get_lib_cells -quiet */${stem}_R] eq ""} {
        continue
      }
      lassign [pin_slacks $pin] setup hold
      replace_cell [get_cells $cell] [lindex [get_lib_cells */${stem}_R] 0]
      lassign [pin_slacks $pin] new_setup new_hold
      if {$new_setup < $setup_margin || $new_hold <= $hold} {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swapped
      puts [format "Hold window: %s, %s to RVT: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $cell $setup $new_setup $hold $new_hold]
      if {$new_hold >= $hold_margin} {
        break
      }
    }
    return $swapped
  }

  # Widen the pin's window by the register's own cell: each scan flop of the same function (drive and
  # flavour) is tried, and the one with the largest setup slack plus 2.2 times the hold slack is kept
  # (a buffer costs about 2.2 ps of SS setup for each ps of FF hold). Returns 1 if the cell changed.
  proc swap_register {name} {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {![regexp {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$} $master]} {
      return 0
    }
    set pin [get_pins $name]
    lassign [pin_slacks $pin] setup hold
    # The register's output paths keep their hold: a faster flop launches its loads earlier (on
    # slice-wake-1 the request pin registers in SLVT left the request queue entries at -21.8 ps)
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set output_hold Inf
    foreach out $outputs {
      set h [get_property $out slack_min]
      if {$h ne "" && $h < $output_hold} { set output_hold $h }
    }
    set output_floor [expr {min($output_hold, 10.0)}]
    set best $master
    set best_score [expr {$setup + 2.2 * $hold}]
    foreach drive {1 2 3 4} {
      foreach flavour {R SL} {
        set candidate SDFHx${drive}_ASAP7_75t_$flavour
        if {$candidate eq $master || [get_lib_cells -quiet */$candidate] eq ""} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        lassign [pin_slacks $pin] new_setup new_hold
        set score [expr {$new_setup + 2.2 * $new_hold}]
        set new_output_hold Inf
        foreach out [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction==output"] {
          set h [get_property $out slack_min]
          if {$h ne "" && $h < $new_output_hold} { set new_output_hold $h }
        }
        if {$score > $best_score + 0.5 && $new_output_hold >= $output_floor} {
          set best $candidate
          set best_score $score
        }
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
      lassign [pin_slacks $pin] new_setup new_hold
      puts [format "Hold window: %s, register %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $master $best $setup $new_setup $hold $new_hold]
      return 1
    }
    return 0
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
    set swaps 0
    set registers 0
    foreach name $endpoints {
      set pin [get_pins $name]
      lassign [pin_slacks $pin] setup hold
      if {$hold >= $hold_margin} {
        continue
      }
      incr registers [swap_register $name]
      set kept ""
      set done 0
      # The empty chain first: the Vt swaps alone may do
      foreach chain [concat [list {}] $usable] {
        foreach cell $chain {
          # insert_buffer names the cell itself (a number is appended to the name given)
          insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name hold_window
        }
        lassign [pin_slacks $pin] new_setup new_hold
        if {[llength $chain]} {
          puts [format "Hold window: %s with %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $name [join $chain +] $setup $new_setup $hold $new_hold]
        }
        if {$new_setup >= $setup_margin && $new_hold < $hold_margin} {
          incr swaps [swap_path $name $hold_margin $setup_margin]
          lassign [pin_slacks $pin] new_setup new_hold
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
    puts "Hold window: $added buffers added, $swaps cells moved to RVT, $registers registers changed, $left pins left"
  }
}
