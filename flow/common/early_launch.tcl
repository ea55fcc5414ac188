# Launch early: hang the registers that launch the worst setup paths one tree level higher
#
# On the fifth top ECO the last setup misses (-18.2 ps at 5 endpoints, runs/top-eco-5.rst) run
# from u_request.rq_steps registers through eleven channel feeds to slice 2's request pins. Their
# own inputs have over 100 ps of setup slack, and their clock leaves hang under clock_split
# buffers of about 50 ps at SS. A register whose clock pin moves from its leaf net to the net
# ahead of the leaf's buffer launches that buffer's delay earlier. A register moves only if
# - it starts a path under the setup goal at the slow corner,
# - its own data input keeps the goal after the move (slow corner, setup),
# - every path that it launches keeps the hold goal (fast corner, both modes' paths),
# - a port register (eco.tcl's set: on a combinational path from or to a port) keeps its clock
#   arrival within `skew_limit` of its clock's port registers' median at both corners (sign-off's
#   port skew bar is 47.15 ps of the mean). Registers loaded from other registers only, such as
#   the request entry (entry_steps <= request, rtl/top/cfs_top_request.v), have no such bar.
# Each move is printed with its gains; nothing is moved where a figure cannot be read.
# Sourced by eco.tcl where ECO_EARLY_LAUNCH is set; needs the sign-off parasitics read.

namespace eval early_launch {
  variable skew_limit 40.0
  variable max_moves 64

  proc clock_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc pin_time {name field} {
    set pin [get_pins $name]
    if {$pin eq ""} {
      utl::error FLW 947 "early_launch: no pin $name"
    }
    return [get_property $pin $field]
  }

  # Clock of a register's clock pin (the first that reaches it)
  proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      return ""
    }
    return [get_name [lindex $clocks 0]]
  }

  # Middle clock arrival (max at the slow corner, min at the fast) of each clock's port registers
  # (eco.tcl's set, names without escapes), and every register by its name without escapes.
  # eco.tcl's set holds about 80 late gated registers more than sign-off's (up to +105 ps on the
  # fifth top ECO's parasitics, against sign-off's worst of +44 ps at SS), which move a mean by about
  # 45 ps; the median stands for sign-off's mean.
  proc means {block ports} {
    variable by_name
    set by_name [dict create]
    set lates [dict create]
    set earlies [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set plain [string map {\\ {}} [$inst getName]]
      dict set by_name $plain $inst
      if {![dict exists $ports $plain]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "$plain/CLK"]
      set clock [clock_of $pin]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$clock eq "" || $late eq "" || $early eq "" || $late > 1e6 || $early > 1e6} {
        continue
      }
      dict lappend lates $clock $late
      dict lappend earlies $clock $early
    }
    if {![dict size $lates]} {
      utl::error FLW 948 "early_launch: no register clock arrival"
    }
    set found [dict create]
    dict for {clock values} $lates {
      set sorted_late [lsort -real $values]
      set sorted_early [lsort -real [dict get $earlies $clock]]
      set middle [expr {[llength $sorted_late] / 2}]
      set late [lindex $sorted_late $middle]
      set early [lindex $sorted_early $middle]
      dict set found $clock [list $late $early]
      puts [format "Early launch: %s median %.1f ps (slow, late), %.1f ps (fast, early) over %d port registers, mean %.1f ps (slow)" \
        $clock $late $early [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    return $found
  }

  proc run {goal_ps hold_ps ports} {
    variable skew_limit
    variable max_moves
    set block [ord::get_db_block]
    # Times in ps, as get_property gives them
    set goal $goal_ps
    set hold_goal $hold_ps
    variable by_name
    set clock_means [means $block $ports]

    # Launch registers of the paths under the goal
    # find_timing_paths takes -slack_max in the constraints' unit (ps), as it gives slack; a
    # register's startpoint is its output pin. Path ends are read before the next search, which
    # frees them. (Up to the sixth top ECO the goal was passed in ns, so only failing paths were
    # read: the probe of keep_nets.tcl found the same 6 paths under 20, 40 and 60.)
    set starts [dict create]
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $goal_ps] {
      set name [get_full_name [get_property $end startpoint]]
      if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
        continue
      }
      set slack [get_property $end slack]
      if {![dict exists $starts $inst_name] || $slack < [dict get $starts $inst_name]} {
        dict set starts $inst_name $slack
      }
    }
    puts "Early launch: [dict size $starts] registers start paths under $goal_ps ps"

    set moves {}
    dict for {inst_name slack} $starts {
      set plain [string map {\\ {}} $inst_name]
      if {![dict exists $by_name $plain]} {
        puts "Early launch: $inst_name stays (not a register)"
        continue
      }
      set inst [dict get $by_name $plain]
      set inst_name $plain
      set name "$plain/CLK"
      set clock [clock_of [get_pins $name]]
      if {![dict exists $clock_means $clock]} {
        puts "Early launch: $inst_name stays (no clock mean for '$clock')"
        continue
      }
      lassign [dict get $clock_means $clock] mean_late mean_early
      set clock_pin [$inst findITerm CLK]
      set leaf [$clock_pin getNet]
      set driver [clock_driver $leaf]
      if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        puts "Early launch: $inst_name stays (its leaf has no buffer driver)"
        continue
      }
      set buffer [[$driver getInst] getName]
      set parent [[[$driver getInst] findITerm A] getNet]
      set late [pin_time $name arrival_max_rise]
      set early [pin_time $name arrival_min_rise]
      set gain_late [expr {$late - [pin_time "$buffer/A" arrival_max_rise]}]
      set gain_early [expr {$early - [pin_time "$buffer/A" arrival_min_rise]}]
      # Its own data input, and the hold of what it launches
      set d_paths [find_timing_paths -to [get_pins "$inst_name/D"] -path_delay max -corner slow]
      if {![llength $d_paths]} {
        puts "Early launch: $inst_name stays (no timed path at D)"
        continue
      }
      set d_slack [get_property [lindex $d_paths 0] slack]
      set h_paths [find_timing_paths -from [get_pins $name] -path_delay min -corner fast]
      if {![llength $h_paths]} {
        puts "Early launch: $inst_name stays (no timed hold path from CLK)"
        continue
      }
      set h_slack [get_property [lindex $h_paths 0] slack]
      set off_late [expr {$late - $gain_late - $mean_late}]
      set off_early [expr {$early - $gain_early - $mean_early}]
      set line [format "%s: slack %.1f ps, gain %.1f / %.1f ps (slow / fast), D slack %.1f ps, hold %.1f ps, offset after %+.1f / %+.1f ps" \
        $inst_name $slack $gain_late $gain_early $d_slack $h_slack $off_late $off_early]
      set port [dict exists $ports $inst_name]
      if {$port} {
        append line " (port register)"
      }
      if {$d_slack - $gain_late < $goal || $h_slack - $gain_early < $hold_goal || $gain_late <= 0 || \
          ($port && (abs($off_late) > $skew_limit || abs($off_early) > $skew_limit))} {
        puts "Early launch: stays, $line"
        continue
      }
      lappend moves [list $inst $clock_pin $leaf $parent $line]
    }
    if {[llength $moves] > $max_moves} {
      utl::error FLW 953 "early_launch: [llength $moves] moves, over $max_moves"
    }
    foreach move $moves {
      lassign $move inst clock_pin leaf parent line
      $clock_pin disconnect
      $clock_pin connect $parent
      lappend ::port_clock_balance::changed_nets $leaf $parent
      puts "Early launch: moved to [$parent getName], $line"
    }
    puts "Early launch: [llength $moves] registers moved"
    return [llength $moves]
  }
}
