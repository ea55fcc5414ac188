# Split the clock tree's long nets
# With CLOCK_NET_SPLIT = D (um), a clock net with five sinks or more whose driver and sinks spread
# over more than D (half perimeter of their box) gets one more buffer level, and so do the other
# nets of the same level of the same tree (the tree builder's names clknet_LEVEL_N_0_TREE,
# clknet_LEVEL_N__leaf_TREE and clknet_leaf_N_TREE), so that the level stays balanced. A split
# net's sinks are cut into groups at most D/2 across, by halving the longer side of their box at
# the median, and each group is driven by a buffer of the tree's own kind at the group's centre.
# Every sink of a split net gets the same one extra buffer; the balance steps after this one see
# the branch's new latency. In the fourth routed slice (runs/slice-route-4.rst, review row S21) a
# mid-level net of the port registers' tree reached 17 sinks 126 um from its driver (210 ps of
# slew at FF), and bank 4's leaf nets of 85 and 105 um gave its read registers 114 ps of clock
# slew.

namespace eval clock_split {
  variable count 0

  proc sink_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }

  # Half perimeter of a list of {iterm x y}, in DBU
  proc span {group} {
    set xs {}
    set ys {}
    foreach entry $group {
      lappend xs [lindex $entry 1]
      lappend ys [lindex $entry 2]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }

  # Cut a group at the median of its longer side until each part is at most limit across
  proc cut {group limit} {
    if {[llength $group] <= 1 || [span $group] <= $limit} {
      return [list $group]
    }
    set xs {}
    set ys {}
    foreach entry $group {
      lappend xs [lindex $entry 1]
      lappend ys [lindex $entry 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [cut [lrange $sorted $half end] $limit]]
  }

  # The level and tree of a net named by the tree builder, or the net's own name
  proc level_key {name} {
    if {[regexp {^clknet_([0-9]+)_[0-9]+_(?:0_|_leaf_)(.+)$} $name -> level tree]} {
      return "$level $tree"
    }
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> tree]} {
      return "leaf $tree"
    }
    return $name
  }

  proc run {limit_um {min_sinks 5} {max_level_nets 64}} {
    variable count
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set limit [expr {round($limit_um * $dbu)}]
    set group_limit [expr {$limit / 2}]
    # Take the nets first: the new ones are not split again.
    set levels [dict create]
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend sinks [concat [list $iterm] [sink_xy $iterm]]
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]] || [llength $sinks] < 2} {
        continue
      }
      set key [level_key [$net getName]]
      dict lappend levels $key [list $net $driver $sinks]
      set reach [span [concat $sinks [list [concat [list $driver] [sink_xy $driver]]]]]
      if {[llength $sinks] >= $min_sinks && $reach > $limit} {
        lappend over [list $key $net]
      }
    }
    set candidates {}
    set taken [dict create]
    foreach entry $over {
      lassign $entry key net
      set level_nets [dict get $levels $key]
      if {[llength $level_nets] > $max_level_nets} {
        # A level this wide is split only where it is over the limit.
        foreach candidate $level_nets {
          if {[lindex $candidate 0] eq $net} {
            lappend candidates $candidate
          }
        }
        puts "Clock split: [$net getName] alone, its level has [llength $level_nets] nets"
      } elseif {![dict exists $taken $key]} {
        dict set taken $key 1
        lappend candidates {*}$level_nets
        puts "Clock split: level '$key', [llength $level_nets] nets, for [$net getName]"
      }
    }
    set nets 0
    set buffers 0
    foreach candidate $candidates {
      lassign $candidate net driver sinks
      set master [[$driver getInst] getMaster]
      if {![string match {BUFx*} [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
      }
      set groups [cut $sinks $group_limit]
      set before [expr {[span $sinks] / double($dbu)}]
      foreach group $groups {
        incr count
        set name "clock_split_$count"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
          incr count
          set name "clock_split_$count"
        }
        set sx 0
        set sy 0
        foreach entry $group {
          set sx [expr {$sx + [lindex $entry 1]}]
          set sy [expr {$sy + [lindex $entry 2]}]
        }
        set cx [expr {round($sx / double([llength $group]))}]
        set cy [expr {round($sy / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block ${name}_net]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $net
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $own
        }
        [$buffer findITerm Y] connect $own
        incr buffers
      }
      incr nets
      puts [format "Clock split: %s, %d sinks over %.1f um, into %d groups" \
              [$net getName] [llength $sinks] $before [llength $groups]]
    }
    puts "Clock split: $nets nets split for a limit of $limit_um um, $buffers buffers added"
    return $buffers
  }
}
