# Hold repair inside a narrow setup window
#
# The slice's input pin registers take their data through four hold buffers already: with the
# input budget's -min 0 counted from the mean clock arrival, and the pin registers clocked about
# 25 ps after the mean, hold at FF missed by up to 5.6 ps on 23 endpoints while setup at SS kept
# about 20 ps (runs/slice-route-5.rst). repair_timing -hold inserted no buffer on them (RSZ-0064):
# each of its buffers costs about 30 ps at SS for 11 ps at FF. hold_window::run tries, for each
# endpoint still under the hold margin, one buffer ahead of its pin in each of the listed cells
# from the fastest up, and keeps the first with which the endpoint has hold_margin of hold slack
# and setup slack of at least setup_margin; an endpoint that no cell serves keeps no buffer and is reported.
# Needs both corners loaded and the parasitics read; the new cells are legalized by the caller.
namespace eval hold_window {
  variable cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

  proc pin_slacks {pin} {
    return [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }

  proc run {hold_margin setup_margin} {
    variable cells
    set block [ord::get_db_block]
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
      set net [get_nets -of_objects $pin]
      set buffer hold_window_$added
      set kept ""
      foreach cell $cells {
        if {$kept eq "" && [get_cells -quiet $buffer] eq ""} {
          insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $name] \
            -buffer_name $buffer -net_name ${buffer}_net
        } else {
          replace_cell [get_cells $buffer] $cell
        }
        lassign [pin_slacks $pin] new_setup new_hold
        puts [format "Hold window: %s with %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          $name $cell $setup $new_setup $hold $new_hold]
        if {$new_hold >= $hold_margin && $new_setup >= $setup_margin} {
          set kept $cell
          break
        }
      }
      if {$kept eq ""} {
        remove_buffers [get_cells $buffer]
        lassign [pin_slacks $pin] new_setup new_hold
        puts [format "Hold window: %s keeps no buffer (setup %.1f ps, hold %.1f ps)" $name $new_setup $new_hold]
        incr left
        continue
      }
      incr added
    }
    puts "Hold window: $added buffers added, $left pins left"
  }
}
