# Hold buffers off setup paths that no longer need them
#
# The flow's hold repairs run at the tree stage and again at the global route stage, each on the
# clock arrivals of its own parasitics. A buffer added there stays when the routed clocks no longer
# need it. In the routed slice-queue-1 the worst setup path ran from wl_data_pin[1] through eleven
# hold buffers (about 0.5 ns at SS) to bank 4's SRAM wd_in[1], setup -51.5 ps at SS, while every
# endpoint of that pin register kept 127 ps or more of hold at FF and 375 ps or more at SS.
#
# hold_unbuffer::run takes, for each endpoint under the setup goal, the hold buffers (hold*
# cells of the flow's repairs, BUF masters) on its worst path out one at a time, from the
# endpoint back, and keeps each removal only where every former load of the buffer still has the
# hold margin, at every loaded corner, and the endpoint's setup got better; otherwise the buffer
# goes back. It stops on an endpoint once its setup slack reaches the goal. Slacks in ps.
# Needs both corners loaded and the parasitics read; the caller legalizes and routes again.
namespace eval hold_unbuffer {
  # The hold buffer that drives a pin, or "" where its driver is none
  proc hold_driver {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} {
      return ""
    }
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[get_property $pin direction] ne "output" || ![string match hold* $name] || \
        ![string match BUFx* $master]} {
      return ""
    }
    return $inst
  }

  proc run {setup_goal hold_margin} {
    set block [ord::get_db_block]
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_goal -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set ends [lsort -unique $ends]
    puts "Hold unbuffer: [llength $ends] endpoints under the setup goal of $setup_goal ps"
    set removed 0
    set kept 0
    foreach end $ends {
      set end_pin [get_pins -quiet $end]
      if {$end_pin eq ""} {
        continue
      }
      set start_setup [get_property $end_pin slack_max]
      for {set step 0} {$step < 32} {incr step} {
        set setup [get_property $end_pin slack_max]
        if {$setup >= $setup_goal} {
          break
        }
        set path [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1] 0]
        if {$path eq ""} {
          break
        }
        # The hold buffers of the path, nearest the endpoint first
        set candidates {}
        foreach point [lreverse [get_property $path points]] {
          set inst [hold_driver [get_property $point pin]]
          if {$inst ne "" && [get_full_name $inst] ni $candidates} {
            lappend candidates [get_full_name $inst]
          }
        }
        set done 0
        foreach name $candidates {
          set inst [get_cells $name]
          set master [get_property $inst ref_name]
          set in_net [get_nets -of_objects [get_pins $name/A]]
          set out_net [get_nets -of_objects [get_pins $name/Y]]
          set loads {}
          foreach pin [get_pins -of_objects $out_net] {
            if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
              lappend loads [get_full_name $pin]
            }
          }
          set odb_inst [$block findInst [string map {\\ {}} $name]]
          lassign [$odb_inst getLocation] x y
          # Take it out
          foreach load $loads {
            disconnect_pin $out_net [get_pins $load]
            connect_pin $in_net [get_pins $load]
          }
          delete_instance $inst
          delete_net $out_net
          set worst_hold 1e9
          foreach load $loads {
            set worst_hold [expr {min($worst_hold, [get_property [get_pins $load] slack_min])}]
          }
          set new_setup [get_property $end_pin slack_max]
          if {$worst_hold >= $hold_margin && $new_setup > $setup} {
            puts [format "Hold unbuffer: %s (%s) out for %s: setup %.1f to %.1f ps, hold of its %d loads %.1f ps" \
              $name $master $end $setup $new_setup [llength $loads] $worst_hold]
            incr removed
            set done 1
            break
          }
          # Put it back, where it stood
          insert_buffer -buffer_cell $master -load_pins $loads -buffer_name hold_unbuffer_back
          set back [lindex [lsort -dictionary [get_full_name [get_cells hold_unbuffer_back*]]] end]
          set odb_back [$block findInst $back]
          if {$odb_back ne "NULL"} {
            $odb_back setLocation $x $y
            $odb_back setPlacementStatus PLACED
          }
          incr kept
        }
        if {!$done} {
          break
        }
      }
      set final [get_property $end_pin slack_max]
      if {$final != $start_setup} {
        puts [format "Hold unbuffer: %s setup %.1f to %.1f ps" $end $start_setup $final]
      }
    }
    puts "Hold unbuffer: $removed hold buffers taken out, $kept tried and put back"
    return $removed
  }
}
