# Clock gates onto the register tree

# With partitions as sinks, the tree builder builds one tree for the registers (from
# clkbuf_regs_0_<clock>) and another for the other sinks, each behind a delay chain of its own.
# The clock gates land on the second tree. Their registers' mean arrival can be lined up with the
# free registers (gate_balance.tcl), but the two clock paths part at the root, so the 5% early and
# late derates act on the whole of both: in the top's global route the request registers missed
# hold at their inputs by 97 ps, of which about 100 ps was that pessimism over 1,000 ps of clock
# path that the input budget's reference register did not share (review row S39).
# Each gate whose clock pin is not fed from the register tree is fed from it through the channels
# (partition_clock_feed::chain, a buffer every 45 um): from the latest register tree buffer, the
# tree's delay chain above its root included, whose output arrival lies at least the feed's
# estimated delay and 10 ps ahead of the arrival that the gate needs (the registers' mean arrival
# less the gate's own delay to its registers). gate_balance.tcl then adds the last buffers ahead
# of the gate. A gate fed straight from a distant tree buffer came out up to 91 ps late.
# Sourced in POST_CTS_TCL before gate_balance.tcl runs. Needs the clocks propagated, parasitics
# estimated and /opt/signoff/sdc.tcl, gate_balance.tcl and partition_clock_feed.tcl sourced.

namespace eval gate_tree {
  variable early_min 10e-12
  # Estimated delay of a channel feed per um of its path, at the slow corner
  variable feed_delay 1.0e-12

  proc arrival {iterm} {
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$pin eq ""} {
      utl::error FLW 1010 "no timing pin for [[$iterm getInst] getName]"
    }
    return [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  }

  # Buffers of the register tree of the clock, as {instance {x y arrival}}
  proc register_tree {block clock} {
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} {
      return [dict create]
    }
    set found [dict create]
    # The delay chain above the root, up to the net where the other tree parts from it
    set inst $root
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        break
      }
      lassign [$inst getLocation] x y
      dict set found [$inst getName] [list $x $y [arrival $driver]]
    }
    set todo [list $root]
    while {[llength $todo]} {
      set inst [lindex $todo 0]
      set todo [lrange $todo 1 end]
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      dict set found [$inst getName] [list $x $y [arrival $out]]
      foreach sink [[$out getNet] getITerms] {
        set next [$sink getInst]
        if {[$sink isInputSignal] && [regexp {^BUF} [[$next getMaster] getName]]} {
          lappend todo $next
        }
      }
    }
    return $found
  }

  # Mean latest arrival of the registers behind each gate, by gate name
  proc gated_means {} {
    set block [ord::get_db_block]
    set insts [::port_clock_balance::instances $block]
    set groups [dict create]
    dict for {name time} [::gate_balance::arrivals] {
      if {![dict exists $insts $name]} {
        continue
      }
      set pin [[dict get $insts $name] findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set gate [::gate_balance::gate_of $pin]
      if {$gate ne ""} {
        dict lappend groups [$gate getName] $time
      }
    }
    return [dict map {gate times} $groups { ::gate_balance::mean_of $times }]
  }

  proc run {{clock clk}} {
    variable early_min
    variable feed_delay
    set block [ord::get_db_block]
    set tree [register_tree $block $clock]
    if {![dict size $tree]} {
      puts "Gate tree: no register tree (clkbuf_regs_0_$clock); gates left where they are"
      return
    }
    set target [::gate_balance::mean_of [dict values [::gate_balance::arrivals]]]
    set means [gated_means]
    set moved 0
    dict for {gate_name mean} $means {
      set gate [$block findInst $gate_name]
      set clock_pin [$gate findITerm CLK]
      set driver ""
      foreach candidate [[$clock_pin getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [[$candidate getInst] getName]
        }
      }
      if {[dict exists $tree $driver]} {
        continue
      }
      set need [expr {$target - ($mean - [arrival $clock_pin])}]
      lassign [$gate getLocation] gx gy
      set best ""
      set best_time 0
      dict for {name entry} $tree {
        lassign $entry x y time
        set feed [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0 * $feed_delay}]
        if {$time + $feed > $need - $early_min} {
          continue
        }
        if {$best eq "" || $time > $best_time} {
          set best $name
          set best_time $time
        }
      }
      if {$best eq ""} {
        puts [format "Gate tree: %s needs %.1f ps; no register tree buffer early enough" \
          $gate_name [expr {$need * 1e12}]]
        continue
      }
      set tap [[[$block findInst $best] findITerm Y] getNet]
      lassign [::partition_clock_feed::chain $block $clock_pin $tap] length buffers
      incr moved
      puts [format "Gate tree: %s from %s to %s (%.1f ps), %.1f um of feed with %d buffers, needs %.1f ps" \
        $gate_name $driver $best [expr {$best_time * 1e12}] $length $buffers [expr {$need * 1e12}]]
    }
    puts "Gate tree: $moved clock gates moved onto the register tree"
  }
}
