# Timing repair after the tree

# Hang the SRAM clock pins on the register tree
# A pin whose net was a clock gate's output (a bank gate) goes back on that net, which the gate
# drives from a leaf of the tree. A pin that sat on a net that now feeds the tree goes on the leaf
# net, under that net, whose driver is nearest to the pin.
proc clock_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set below {}
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUFx*} [$master getName]] || [string match {INVx*} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend below [$out getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf || ![llength $below]} {
      lappend leaves $current
    }
    lappend queue {*}$below
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "clock net $net_name of SRAM $inst_name is gone after the tree"
  }
  set leaves [clock_leaf_nets $net]
  set pin_box [[$inst findITerm clk] getBBox]
  set best $net
  set best_distance -1
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  [$inst findITerm clk] connect $best
  puts "SRAM $inst_name clk on [$best getName] ([llength $leaves] leaf nets under $net_name)"
}

# Stitch the chains again by clock leaf
source $::env(FLOW_COMMON)/scan_restitch.tcl

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair setup, clock the port registers near the mean, then repair hold
# Setup repair resizes the root clock gate, which moves the mean arrival of the whole gated
# tree, so the port registers are balanced only after it.
if {[env_var_equals PORT_CLOCK_BALANCE 1]} {
  repair_timing_helper -setup
  source $::env(FLOW_COMMON)/port_clock_balance.tcl
  port_clock_balance::run
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
