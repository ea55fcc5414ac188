# Upsize the drivers of the nets that sign-off found over the slew limit
#
# The top's second and fourth ECOs left 5 pins at SS over the 320 ps limit (352.6 and 356.0 ps):
# each is a BUFx6f wire buffer in the middle channel at x = 335 um whose net is driven by a BUFx2
# about 140 um away (wire1, wire8, wire27, wire34 at x = 268 to 270 um, runs/top-eco-4.rst). The
# ECO's repair_design estimates such a net, once changed, from placement and saw it under its
# margin; the routed net was not. slew_drivers::run reads the pins from sign-off's max_slew report,
# and steps each net's driving buffer or inverter up its drive strengths (same threshold voltage)
# until the pin's slew, on the parasitics already read, is under the target, or no stronger cell
# is left. Resized cells are legalized by the caller, and their nets routed again. Scan flops are
# stepped too: the gated encoder's 4 pins over the limit (323 ps) hang on one SDFHx1 port register,
# data_pin[134], whose output net reaches its logic and the next flop's scan input
# (runs/encoder-gated-1.rst).
namespace eval slew_drivers {
  variable ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  }

  # Pins over the limit in a report_check_types -max_slew report
  proc report_pins {report} {
    if {![file exists $report]} {
      utl::error FLW 955 "slew_drivers: no report $report"
    }
    set stream [open $report]
    set pins {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      } elseif {[string match "*VIOLATED*" $line]} {
        utl::error FLW 956 "slew_drivers: cannot read the line '$line' of $report"
      }
    }
    close $stream
    return [lsort -unique $pins]
  }

  # The next stronger cell of the same kind and threshold voltage, or "" at the top of its ladder
  proc stronger {master} {
    variable ladders
    if {![regexp {^([A-Za-z]+x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
      return ""
    }
    foreach ladder $ladders {
      set at [lsearch -exact $ladder $size]
      if {$at >= 0 && $at + 1 < [llength $ladder]} {
        set next [lindex $ladder [expr {$at + 1}]]_$suffix
        if {[get_lib_cells -quiet */$next] ne ""} {
          return $next
        }
      }
    }
    return ""
  }

  proc run {report target_ps} {
    set pins [report_pins $report]
    puts "Slew drivers: [llength $pins] pins over the limit in $report"
    set resized 0
    set left 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::warn FLW 957 "slew_drivers: no pin $name in this netlist"
        incr left
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver [get_cells -of_objects $candidate]
      }
      if {$driver eq ""} {
        utl::warn FLW 958 "slew_drivers: no cell drives $name"
        incr left
        continue
      }
      set start [get_property $pin slew_max]
      set master [get_property $driver ref_name]
      set first $master
      while {[get_property $pin slew_max] > $target_ps} {
        set next [stronger $master]
        if {$next eq ""} {
          break
        }
        replace_cell $driver $next
        set master $next
      }
      set end [get_property $pin slew_max]
      puts [format "Slew drivers: %s, driver %s from %s to %s, slew %.1f to %.1f ps" \
        $name [get_full_name $driver] $first $master $start $end]
      if {$master ne $first} {
        incr resized
      }
      if {$end > $target_ps} {
        incr left
      }
    }
    puts "Slew drivers: $resized drivers resized, $left pins still over $target_ps ps"
  }
}
