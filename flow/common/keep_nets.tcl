# Keep the wires of the nets on near-critical paths through a full route
#
# The fifth top ECO routed every signal net again (ECO_FULL_ROUTE), which cleared the violations
# that a routed top read back starts with, but lengthened the last nets of the request chain to
# slice 2: a path of +34.6 ps on the fourth ECO's routes read -18.2 ps after it, untouched by any
# edit (runs/top-eco-5.rst). Here the nets on paths under a setup slack (slow corner) or a hold
# slack (fast corner) on the ECO's input, timed with the sign-off parasitics, are listed before
# any edit; the full route in eco.tcl then leaves their wires as they are unless their pins
# changed, so those paths keep the delays that sign-off measured. Only nets of other paths, with
# more slack than the goal, are routed again.
# Sourced by eco.tcl where ECO_KEEP_SETUP or ECO_KEEP_HOLD (ps) is set.

namespace eval keep_nets {
  variable max_paths 200000

  # Net names (odb, without escapes) on the paths whose slack is under goal_ps; kind max or min
  proc collect {kind corner goal_ps} {
    variable max_paths
    set block [ord::get_db_block]
    set names [dict create]
    set paths 0
    set insts [dict create]
    foreach inst [$block getInsts] {
      dict set insts [string map {\\ {}} [$inst getName]] $inst
    }
    # find_timing_paths takes -slack_max in the constraints' unit (ps): with the goal given in ns,
    # a probe on the fifth top ECO found the same 6 paths under 20, 40 and 60
    foreach end [find_timing_paths -path_delay $kind -corner $corner -group_path_count $max_paths \
                   -endpoint_path_count 1 -slack_max $goal_ps] {
      incr paths
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {$pin eq ""} {
          utl::error FLW 986 "keep_nets: a path point without a pin"
        }
        # Names are matched without escapes, which the database and the timer spell apart
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[$pin is_top_level_port]} {
          set bterm [$block findBTerm $name]
          if {$bterm eq "NULL"} {
            utl::error FLW 987 "keep_nets: no port $name in the database"
          }
          set net [$bterm getNet]
        } else {
          set inst_name [string map {\\ {}} [get_full_name [$pin instance]]]
          if {![dict exists $insts $inst_name] || \
              [[dict get $insts $inst_name] findITerm [$pin port_name]] eq "NULL"} {
            utl::error FLW 987 "keep_nets: no pin $name in the database"
          }
          set net [[[dict get $insts $inst_name] findITerm [$pin port_name]] getNet]
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set names [$net getName] 1
        }
      }
    }
    if {$paths >= $max_paths} {
      utl::error FLW 988 "keep_nets: $paths paths under $goal_ps ps ($kind), the limit of the search"
    }
    puts [format "Keep nets: %d %s paths under %.1f ps at %s, %d signal nets on them" \
      $paths $kind $goal_ps $corner [dict size $names]]
    return $names
  }

  proc run {setup_ps hold_ps} {
    set keep [dict create]
    if {$setup_ps ne ""} {
      set keep [dict merge $keep [collect max slow $setup_ps]]
    }
    if {$hold_ps ne ""} {
      set keep [dict merge $keep [collect min fast $hold_ps]]
    }
    puts "Keep nets: [dict size $keep] signal nets keep their wires through the full route"
    return $keep
  }
}
