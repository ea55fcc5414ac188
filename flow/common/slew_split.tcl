# Split the loads of nets whose far pins are over the slew limit
#
# The routed slice read up to 478 ps of slew at SS (limit 320 ps) at 112 pins of one net: a BUFx8
# driving 142 loads of a fill group's width look-up (net21353, run slice-wake-1). The driver's own
# output slew was 126 ps; the rest is the routed tree's resistance (12 kohm over 402 segments in
# sign-off's extraction, 154 ps of wire delay to the far pin), which the flow's estimate after global
# routing did not show. A larger driver does not help there (flow/common/slew_drivers.tcl), so the
# loads are split: slew_split::run reads sign-off's max_slew report, and for each net with a pin in
# it, groups the net's loads by place (k-means, at most max_loads a group) and puts one buffer of
# the given cell at each group's centre, driving that group. The new cells are legalized and their
# nets routed by the caller (eco.tcl).
namespace eval slew_split {
  # Pins named as over the limit in a sign-off max_slew report
  proc report_pins {report} {
    if {![file readable $report]} {
      utl::error FLW 998 "slew_split: no slew report $report"
    }
    set pins {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $stream
    return [lsort -unique $pins]
  }

  # Place of a load pin in um
  proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # k-means of the points (list of {name x y}); returns a list of groups of names
  proc groups {points k} {
    # Seed: the points sorted along the wider side, cut into k runs
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $wide $points]
    set n [llength $sorted]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      set run [lrange $sorted [expr {$i * $n / $k}] [expr {($i + 1) * $n / $k - 1}]]
      lappend centres [centre $run]
    }
    for {set round 0} {$round < 12} {incr round} {
      set members [lrepeat $k {}]
      foreach p $points {
        lassign $p name x y
        set best 0
        set best_d Inf
        for {set i 0} {$i < $k} {incr i} {
          lassign [lindex $centres $i] cx cy
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$d < $best_d} {
            set best $i
            set best_d $d
          }
        }
        lset members $best [concat [lindex $members $best] [list $p]]
      }
      set centres [lmap m $members c $centres {expr {[llength $m] ? [centre $m] : $c}}]
    }
    set result {}
    foreach m $members c $centres {
      if {[llength $m]} {
        lappend result [list $c [lmap p $m {lindex $p 0}]]
      }
    }
    return $result
  }

  proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach p $points {
      set sx [expr {$sx + [lindex $p 1]}]
      set sy [expr {$sy + [lindex $p 2]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }

  proc run {report max_loads cell} {
    set pins [report_pins $report]
    if {![llength $pins]} {
      puts "Slew split: no pin over the limit in $report"
      return 0
    }
    set nets {}
    foreach pin $pins {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        utl::error FLW 999 "slew_split: pin $pin of $report is not in the design"
      }
      dict set nets [get_full_name [get_nets -of_objects $found]] 1
    }
    set added 0
    foreach net [dict keys $nets] {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads [get_full_name $pin]
        }
      }
      set k [expr {([llength $loads] + $max_loads - 1) / $max_loads}]
      if {$k < 2} {
        puts "Slew split: $net has [llength $loads] loads, not split"
        continue
      }
      set points [lmap pin $loads {concat [list $pin] [pin_xy $pin]}]
      foreach group [groups $points $k] {
        lassign $group c members
        set name slew_split_$added
        insert_buffer -buffer_cell $cell -net $net -load_pins $members -location $c \
          -buffer_name $name -net_name ${name}_net
        puts [format "Slew split: %s, %d loads to %s at (%.1f, %.1f) um" $net [llength $members] \
          $name {*}$c]
        incr added
      }
    }
    puts "Slew split: [dict size $nets] nets, $added buffers"
    return $added
  }
}
