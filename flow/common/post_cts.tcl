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

# Split the tree's long nets (CLOCK_NET_SPLIT, in um; see clock_split.tcl)
# Before the SRAM pins are hung, so that each SRAM pin is clocked at its registers' level.
if {[env_var_exists_and_non_empty CLOCK_NET_SPLIT]} {
  source $::env(FLOW_COMMON)/clock_split.tcl
  clock_split::run $::env(CLOCK_NET_SPLIT)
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
  # With SRAM_CLOCK_BUFFER = 1 the pin gets a buffer of its own beside the leaf's buffer, fed from
  # the net above it, so that the leaf's registers do not carry the SRAM's pin and its wire. In the
  # routed slice a bank's read registers saw 164 ps of clock slew from a leaf that also ran 68 um to
  # the bank SRAM's clock pin; the own buffer clocks the SRAM one buffer level down, as the leaf does.
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {[env_var_equals SRAM_CLOCK_BUFFER 1] && $leaf_driver ne "" && \
      [string match {BUFx*} [[$leaf_driver getMaster] getName]]} {
    set above [[$leaf_driver findITerm A] getNet]
    set name [string map {. _ [ _ ] _ \\ {}} "sram_clock_[$inst getName]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$leaf_driver getMaster] getName]] $name]
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set own [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $own
    [$inst findITerm clk] connect $own
    puts "SRAM $inst_name clk on its own buffer beside [$leaf_driver getName], fed from [$above getName]"
  } else {
    [$inst findITerm clk] connect $best
    puts "SRAM $inst_name clk on [$best getName] ([llength $leaves] leaf nets under $net_name)"
  }
}
if {[env_var_equals SRAM_CLOCK_BUFFER 1] || [env_var_exists_and_non_empty CLOCK_NET_SPLIT]} {
  global_connect
}

# Buffer clock gate outputs that reach far sinks (GATE_FEED_UM, see gate_feed.tcl)
if {[env_var_exists_and_non_empty GATE_FEED_UM]} {
  source $::env(FLOW_COMMON)/gate_feed.tcl
  gate_feed::run $::env(GATE_FEED_UM) [expr {[env_var_exists_and_non_empty CTS_BUF_DISTANCE] ? \
    $::env(CTS_BUF_DISTANCE) : 40}]
}

# Take the tree builder's delay buffers off late SRAM clock branches (see sram_clock_align.tcl)
if {[env_var_equals SRAM_CLOCK_ALIGN 1]} {
  source $::env(FLOW_COMMON)/sram_clock_align.tcl
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sram_clock_align::run
}

# Stitch the chains again by clock leaf
source $::env(FLOW_COMMON)/scan_restitch.tcl

# Line the clock gates' branches up with the free tree
# With GATE_BALANCE = 1 (see gate_balance.tcl). In the routed slice the 14,979 registers behind
# the root gate were clocked 50 ps ahead of the free tree's 351 port registers, and the port
# budgets count from the mean of all registers, which cost the input pins 46 ps of hold.
if {[env_var_equals GATE_BALANCE 1]} {
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_COMMON)/port_clock_balance.tcl
  source $::env(FLOW_COMMON)/gate_balance.tcl
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  gate_balance::run
}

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
# Hold repair can put a buffer on an input port's net over an SRAM: in the gated encoder, hold10463
# (smp_data[172]) stood at (11.8, 87.4) um inside transpose_1, 33 um from the nearest free row,
# beyond the legalizer's default reach of 500 sites (27 um) and 100 rows (27 um). The reach is 60 um
# each way here. A cell that still cannot be legalized stops the stage; the database is saved as
# 4_1_error.odb and each cell left unplaced is printed.
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lassign [$inst getLocation] x y
      puts [format "Not legalized: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  utl::error FLW 967 "detailed placement after the tree's repair failed: $message"
}
check_placement -verbose
