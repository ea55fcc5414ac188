# Clock gate branch balance

# The tree builder balances the branches behind clock gates against the free tree coarsely. In the
# first routed top, the registers behind the request and gather gates were clocked 100 to 190 ps
# ahead of the free tree, whose port registers sit at the request corner. In the routed slice, the
# 15,000 registers behind the root gate were clocked 50 ps ahead of the free port registers. Sign-off
# counts port budgets from the mean arrival of all registers and holds the port registers within 5%
# of the period of their own mean, so both the port skew and the input pins' hold came from that.
# Each gate whose registers are early therefore gets a chain of buffers ahead of its clock pin that
# brings them to the mean arrival of the port registers on the free tree. The free tree itself stays
# as built. Gates behind another gate are balanced after it, one level a round.
# Sourced in POST_CTS_TCL before the constraints are read with the tree. Needs the clocks
# propagated, parasitics estimated and port_clock_balance.tcl sourced.

namespace eval gate_balance {
  variable master BUFx12_ASAP7_75t_R
  variable step 31e-12
  variable goal 16e-12

  # The clock gate that a clock pin hangs from through buffers, or "" for the free tree
  proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match {ICG*} $master_name]} {
        return $inst
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Latest arrival of each register's clock pin over the loaded corners, by instance name
  proc arrivals {} {
    set found [dict create]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} {
      utl::error FLW 950 "no propagated latency for clk"
    }
    dict for {pin corners} [dict get $all clk] {
      set name [string map {\\ {}} [sta::get_full_name [$pin instance]]]
      dict set found $name [tcl::mathfunc::max {*}[dict values $corners]]
    }
    return $found
  }

  proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Each gate's mean offset from the free port registers, as {gate {offset parent}}
  proc measure {block ports} {
    set insts [::port_clock_balance::instances $block]
    set groups [dict create]
    set free_ports {}
    set times [arrivals]
    dict for {name time} $times {
      if {![dict exists $insts $name]} {
        utl::error FLW 952 "register $name has a clock arrival but no instance in the database"
      }
      set inst [dict get $insts $name]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set gate [gate_of $clock_pin]
      if {$gate eq ""} {
        if {[dict exists $ports $name]} {
          lappend free_ports $time
        }
        continue
      }
      dict lappend groups [$gate getName] $time
    }
    if {![llength $free_ports]} {
      utl::error FLW 951 "no port register hangs on the free tree of clk"
    }
    set target [mean_of $free_ports]
    puts [format "Gate balance: %d registers, %d free port registers at %.1f ps on average" \
      [dict size $times] [llength $free_ports] [expr {$target * 1e12}]]
    set found [dict create]
    dict for {gate_name gated} $groups {
      set gate [$block findInst $gate_name]
      set parent [gate_of [$gate findITerm CLK]]
      set parent_name [expr {$parent eq "" ? "" : [$parent getName]}]
      set offset [expr {[mean_of $gated] - $target}]
      dict set found $gate_name [list $offset $parent_name]
      puts [format "Gate balance: %-45s %5d registers %+7.1f ps" $gate_name [llength $gated] \
        [expr {$offset * 1e12}]]
    }
    return $found
  }

  # Put count buffers in a row ahead of the gate's clock pin
  proc delay_gate {block gate count} {
    variable master
    set cell [[ord::get_db] findMaster $master]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    # A gate delayed in an earlier round already has buffers _0 and up: new ones take the next
    # free numbers (a name in use gave a NULL instance)
    set base [string map {. _ [ _ ] _ \\ {}} "gate_delay_[$gate getName]"]
    set next 0
    for {set added 0} {$added < $count} {incr added} {
      while {[$block findInst ${base}_$next] ne "NULL"} {
        incr next
      }
      set name ${base}_$next
      set buffer [odb::dbInst_create $block $cell $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
    }
  }

  proc run {} {
    variable step
    variable goal
    set block [ord::get_db_block]
    set ports [dict create]
    foreach name [dict keys [::port_clock_balance::port_registers $block]] {
      dict set ports [string map {\\ {}} $name] 1
    }
    set added 0
    for {set round 0} {$round < 4} {incr round} {
      set gates [measure $block $ports]
      # A gate waits while the gate above it is still off
      set changed 0
      dict for {gate_name entry} $gates {
        lassign $entry offset parent
        if {$parent ne "" && [dict exists $gates $parent] && \
            abs([lindex [dict get $gates $parent] 0]) > $goal} {
          continue
        }
        # GATE_BALANCE_SKEW names gates whose registers are to sit this many ps from the free
        # port registers instead (pairs of gate name and ps)
        if {[env_var_exists_and_non_empty GATE_BALANCE_SKEW]} {
          foreach {skew_gate skew_ps} $::env(GATE_BALANCE_SKEW) {
            if {[string map {\\ {}} $gate_name] eq $skew_gate} {
              set offset [expr {$offset - $skew_ps * 1e-12}]
            }
          }
        }
        set count [expr {int(round(-$offset / $step))}]
        if {-$offset < $goal || $count < 1} {
          continue
        }
        delay_gate $block [$block findInst $gate_name] $count
        puts "Gate balance: $count buffers ahead of $gate_name"
        incr added $count
        incr changed
      }
      if {!$changed} {
        break
      }
      global_connect
      estimate_parasitics -placement
    }
    puts "Gate balance: $added buffers ahead of the clock gates"
  }
}
