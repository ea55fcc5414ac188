# On-chip variation in a partition's timing view
#
# write_timing_model times every arc without the constraints' derates (set_timing_derate -early
# 0.95 -late 1.05): on the slice of run slice-route-5 at the slow corner, rq_steps[3]'s setup arc read
# -294.6 ps, the value from nominal delays, where the derated clock and data paths give -264.9 ps.
# The top's sign-off derates the view's delay arcs as cell delays, but a setup or hold constraint
# is not a delay and stays as written, so every constraint arc was about 30 ps optimistic (flat
# timing read the slice's request inputs 40 ps worse than the top's sign-off, runs/top-eco-2.rst).
#
# view_derate::correct times each constrained input from an ideal input delay twice, with the
# constraints' derates and without them, and adds the difference to the arc: to setup arcs the loss
# of setup slack, to hold arcs the loss of hold slack. The view's own values are the check on the
# measurement: the arc value plus the nominal slack must be the same for every input (the period
# less the uncertainty for setup, minus the uncertainty for hold), or the step stops.
namespace eval view_derate {
  variable tolerance 2.0

  # Read the constraint arcs: a list of {pin related type} with their line numbers and values
  proc read_arcs {lines} {
    set arcs [dict create]
    set pin ""
    set related ""
    set type ""
    set index 0
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set related $name
      } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> name]} {
        set type $name
      } elseif {[regexp {^\s*values\("([-0-9.eE+]+)"\)} $line -> value]} {
        set kind [kind $type]
        if {$kind ne ""} {
          dict lappend arcs [list $pin $related $kind] [list $index $value]
        }
      } elseif {[regexp {^\s*values\(} $line] && [kind $type] ne ""} {
        utl::error FLW 990 "view_derate: cannot read the constraint line '[string trim $line]' of pin $pin"
      }
      incr index
    }
    return $arcs
  }

  proc kind {type} {
    if {[regexp {^(setup|recovery)_} $type]} {
      return setup
    }
    if {[regexp {^(hold|removal)_} $type]} {
      return hold
    }
    return ""
  }

  # Worst slack of the paths from an input to a clock's registers
  proc slack {port clock delay} {
    set worst ""
    foreach path [find_timing_paths -from $port -to $clock -path_delay $delay] {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    return $worst
  }

  proc correct {lib} {
    variable tolerance
    set stream [open $lib]
    set lines [split [read $stream] "\n"]
    close $stream
    set arcs [read_arcs $lines]
    if {![dict size $arcs]} {
      utl::error FLW 991 "view_derate: no constraint arcs in $lib"
    }

    # Time each input against each related clock, with the derates and then without
    set keys [lsort -unique [lmap key [dict keys $arcs] {lrange $key 0 1}]]
    foreach key $keys {
      lassign $key pin related
      set port [get_ports -quiet $pin]
      set clock [get_clocks -quiet $related]
      if {$port eq "" || $clock eq ""} {
        utl::error FLW 992 "view_derate: no port $pin or no clock $related in the session"
      }
      set_input_delay 0 -clock $clock $port
    }
    set measured [dict create]
    foreach pass {derated nominal} {
      if {$pass eq "nominal"} {
        unset_timing_derate
      }
      foreach key $keys {
        lassign $key pin related
        set port [get_ports $pin]
        set clock [get_clocks $related]
        foreach {kind delay} {setup max hold min} {
          if {![dict exists $arcs [list $pin $related $kind]]} {
            continue
          }
          set value [slack $port $clock $delay]
          if {$value eq ""} {
            utl::error FLW 993 "view_derate: no $kind path from $pin to $related"
          }
          dict set measured [list $pin $related $kind $pass] $value
        }
      }
      puts "view_derate: $pass slacks measured on [llength $keys] inputs"
    }

    # Check the nominal measurement against the view, then correct each arc
    set sums [dict create]
    set count 0
    set largest [dict create setup 0.0 hold 0.0]
    foreach key [dict keys $arcs] {
      lassign $key pin related kind
      set entries [dict get $arcs $key]
      set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      set nominal [dict get $measured [list $pin $related $kind nominal]]
      set derated [dict get $measured [list $pin $related $kind derated]]
      # Setup slack = period - uncertainty - arc, hold slack = -arc - uncertainty: in both, the
      # arc plus the slack is the same for every input of one clock.
      dict lappend sums [list $related $kind] [expr {$worst + $nominal}]
      set delta [expr {$nominal - $derated}]
      if {$delta < 0} {
        set delta 0.0
      }
      if {$delta > [dict get $largest $kind]} {
        dict set largest $kind $delta
      }
      foreach entry $entries {
        lassign $entry index value
        set line [lindex $lines $index]
        regsub {values\("[^"]+"\)} $line "values(\"[format %.5f [expr {$value + $delta}]]\")" line
        lset lines $index $line
        incr count
      }
    }
    dict for {key list} $sums {
      set low [tcl::mathfunc::min {*}$list]
      set high [tcl::mathfunc::max {*}$list]
      puts [format "view_derate: %s %s arc plus nominal slack %.1f to %.1f ps over %d inputs" \
        [lindex $key 0] [lindex $key 1] $low $high [llength $list]]
      if {$high - $low > $tolerance} {
        utl::error FLW 994 "view_derate: the [lindex $key 1] arcs to [lindex $key 0] do not match the\
          nominal measurement (spread [format %.1f [expr {$high - $low}]] ps)"
      }
    }

    set stream [open $lib w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
    puts [format "view_derate: %d constraint values corrected, largest %.1f ps setup, %.1f ps hold" \
      $count [dict get $largest setup] [dict get $largest hold]]
  }
}
