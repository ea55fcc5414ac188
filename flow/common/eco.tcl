# Timing ECO on the routed database

# The routed block (eco_in.odb, eco_in.sdc) is copied into this variant's results by the
# Makefile, and the sign-off run's extracted parasitics are read for each corner, so the repair
# sees the slack that sign-off reported. The output is this variant's 5_route.odb, which the
# flow's finish and GDS steps take over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
# load_design leaves the flow's cell bars unset, and the stages set them each for themselves: the
# third top ECO without them put HB1xp67 delay cells in as wire buffers (542 ps of slew at the write
# link to slice 3, setup -147 ps, runs/top-eco-3.rst) and HB4xp67 cells in as hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Read the sign-off parasitics
set parasitics $::env(ECO_PARASITICS)
proc eco_parasitics {} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    if {![file exists $::parasitics/$file]} {
      utl::error FLW 970 "no sign-off parasitics $::parasitics/$file"
    }
    read_spef -corner $corner $::parasitics/$file
  }
}
eco_parasitics

# Read the level's constraints again where ECO_SDC names them
# The routed database's SDC was written when it was routed; a constraint changed since then (the
# top's scan_in multicycle, runs/top-eco-2.rst) is read here, with the port budgets counted from
# the clock arrivals on the sign-off parasitics. The parasitics are read again after it, since
# set_load is timed wrongly until then.
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  eco_parasitics
  puts "ECO: constraints read again from $::env(ECO_SDC)"
}

proc eco_report {label} {
  set worst {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    lappend worst [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
  }
  puts "ECO $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps\
    ([lindex $worst 0]), TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps ([lindex $worst 1])"
}
eco_report before

# Nets on near-critical paths keep their wires through a full route where ECO_KEEP_SETUP or
# ECO_KEEP_HOLD (ps) is set with ECO_FULL_ROUTE = 1 (flow/common/keep_nets.tcl); listed here, on
# the sign-off parasitics and before any edit
set keep [dict create]
if {[env_var_equals ECO_FULL_ROUTE 1] && ([env_var_exists_and_non_empty ECO_KEEP_SETUP] || \
    [env_var_exists_and_non_empty ECO_KEEP_HOLD])} {
  source $::env(FLOW_COMMON)/keep_nets.tcl
  set keep [keep_nets::run [expr {[env_var_exists_and_non_empty ECO_KEEP_SETUP] ? $::env(ECO_KEEP_SETUP) : ""}] \
    [expr {[env_var_exists_and_non_empty ECO_KEEP_HOLD] ? $::env(ECO_KEEP_HOLD) : ""}]]
}

# Note each instance's nets and place
# A net whose pins change or move loses its wires below, so that the router takes it again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Open the routing for changes
# A database from the flow's own route keeps the guides of its global route, which no longer match
# nets changed after it. Every net's guides are taken off, as a database read back from DEF has
# none.
set stale 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr stale
  }
}
puts "ECO: guides taken off $stale nets"
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Delay the port registers clocked too early
source $::env(FLOW_COMMON)/port_clock_balance.tcl
set ports [dict create]
foreach name [dict keys [port_clock_balance::port_registers $block]] {
  dict set ports [port_clock_balance::odb_name $name] 1
}
set times [port_clock_balance::summary before $ports]
port_clock_balance::delay_early $block [port_clock_balance::instances $block] $ports $times eco_clock_delay 0
port_clock_balance::summary after $ports

# Line the partitions' registers up with the top's free port registers again where
# ECO_PARTITION_BALANCE = 1 (the top): a top built on views of a partition's clock tree stage is
# balanced to that stage's insertion delay, and the routed partition's views give another.
# partition_clock_feed.tcl puts delay buffers ahead of a partition's clk pin, or takes the tree
# builder's out; the sign-off parasitics are read again after each change.
if {[env_var_equals ECO_PARTITION_BALANCE 1]} {
  source $::env(FLOW_COMMON)/gate_balance.tcl
  source $::env(TOP_DIR)/partition_clock_feed.tcl
  set partition_clock_feed::update eco_parasitics
  set partition_clock_feed::target_all 1
  partition_clock_feed::balance
  eco_report "after the partition clock balance"
}

# Take the delay buffers named in ECO_CLOCK_TRIM out of the clock tree (a late gated branch)
# Sign-off holds each port register within 5% of the period of the mean clock arrival. On the
# fourth top ECO one register of slice 3's gather branch read 47.60 ps against 47.15 ps at FF
# (runs/top-eco-4.rst): all 15 registers of its leaf lie within 1.5 ps of it, and the branch's gate
# hangs under a chain of five tree-builder delay buffers (delaybuf_11_clk to delaybuf_15_clk,
# about 16 ps each at FF and 30 ps at SS) that feeds nothing else. Each buffer named here must be a
# delaybuf_* buffer of the tree builder or a gate_delay_* buffer of gate_balance.tcl, with one load;
# its loads move to its input net and it is removed.
if {[env_var_exists_and_non_empty ECO_CLOCK_TRIM]} {
  foreach name $::env(ECO_CLOCK_TRIM) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 944 "ECO_CLOCK_TRIM: no instance $name"
    }
    set output [[$inst findITerm Y] getNet]
    if {!([string match delaybuf_* $name] || [string match gate_delay_* $name]) || \
        ![port_clock_balance::is_buffer $inst] || \
        $output eq "NULL" || [llength [$output getITerms]] != 2} {
      utl::error FLW 945 "ECO_CLOCK_TRIM: $name is not a delay buffer with one load"
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set before_arrival [get_property [get_pins $load_name] arrival_max_rise]
    lappend port_clock_balance::changed_nets $input
    port_clock_balance::remove_chain_buffer $inst
    eco_parasitics
    puts [format "ECO clock trim: %s taken out; %s from %.1f to %.1f ps (slow corner, estimate)" $name \
      $load_name $before_arrival [get_property [get_pins $load_name] arrival_max_rise]]
  }
  eco_report "after the clock trim"
}

# Launch the worst setup paths earlier where ECO_EARLY_LAUNCH (a setup goal in ps) is set: their
# launching registers move one clock tree level up where their own inputs and the hold of their
# paths allow it (flow/common/early_launch.tcl; hold goal ECO_HOLD_MARGIN)
if {[env_var_exists_and_non_empty ECO_EARLY_LAUNCH]} {
  source $::env(FLOW_COMMON)/early_launch.tcl
  if {[early_launch::run $::env(ECO_EARLY_LAUNCH) $::env(ECO_HOLD_MARGIN) $ports]} {
    eco_parasitics
  }
  eco_report "after the early launch"
}

# Buffer far register clock pins where ECO_CLOCK_SINK_UM is set (the top): a flop or latch whose clock
# driver stands farther away than that many um (Manhattan) gets a buffer of the driver's kind at
# the midpoint. The fifth top's u_registers.ring_in_ready stood 204 um from the wire buffer that
# repair_design had put on the ring clock's trunk, and read 317 ps of clock slew at TT against
# 60 ps (runs/top-route-5.rst); no other register stood over 80 um from its clock driver.
if {[env_var_exists_and_non_empty ECO_CLOCK_SINK_UM]} {
  set limit [expr {round($::env(ECO_CLOCK_SINK_UM) * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
      set sink [[$iterm getInst] getMaster]
      # Flops and latches only: partitions and clock gates are balanced with the tree
      if {$iterm eq $driver || ![$sink isSequential] || [$sink getType] ne "CORE" || \
          [string match {ICG*} [$sink getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {![string match {BUFx*} [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
      }
      set name "eco_clock_sink_$added"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
      $buffer setPlacementStatus PLACED
      set own [odb::dbNet_create $block ${name}_net]
      $own setSigType CLOCK
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $own
      [$buffer findITerm Y] connect $own
      puts [format "ECO clock sink: %s/%s stood %.1f um from %s, %s added at the midpoint" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}] \
        [[$driver getInst] getName] $name]
      incr added
    }
  }
  puts "ECO clock sink: $added buffers for register clock pins over $::env(ECO_CLOCK_SINK_UM) um from their drivers"
  if {$added} {
    global_connect
    eco_parasitics
  }
}

# Chain buffers along long port nets where ECO_PORT_FEED = 1 (the top; see port_feed.tcl)
if {[env_var_equals ECO_PORT_FEED 1]} {
  source $::env(TOP_DIR)/port_feed.tcl
  port_feed::run
  eco_report "after the port feeds"
}

# Repair slew and capacitance first where ECO_REPAIR_DESIGN = 1: at the top, nets from the east
# region to a far slice's pins route round the slice in between, and a single buffer then drove
# over 500 um of wire (973 ps of slew at u_slice2/rq_steps[30], run top-route-3).
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  eco_report "after repair_design"
}

# Split the loads of nets over the slew limit where ECO_SPLIT_REPORT (sign-off's max_slew report at
# the slow corner) is set: at most ECO_SPLIT_LOADS loads a buffer of ECO_SPLIT_CELL
# (flow/common/slew_split.tcl). The new nets carry no extracted parasitics in this session.
if {[env_var_exists_and_non_empty ECO_SPLIT_REPORT]} {
  source $::env(FLOW_COMMON)/slew_split.tcl
  slew_split::run $::env(ECO_SPLIT_REPORT) $::env(ECO_SPLIT_LOADS) $::env(ECO_SPLIT_CELL)
  eco_report "after the slew split"
}

# Clock repairs (flow/common/clock_fix.tcl): clock buffers over ECO_CLOCK_RECENTRE_UM from their
# register sinks move to them, and port registers over ECO_PORT_SKEW_PS from the port registers'
# mean clock arrival move one tree level up or get a clock buffer
if {[env_var_exists_and_non_empty ECO_CLOCK_RECENTRE_UM] || [env_var_exists_and_non_empty ECO_PORT_SKEW_PS]} {
  source $::env(FLOW_COMMON)/clock_fix.tcl
  if {[env_var_exists_and_non_empty ECO_CLOCK_RECENTRE_UM]} {
    clock_fix::recentre $::env(ECO_CLOCK_RECENTRE_UM)
  }
  if {[env_var_exists_and_non_empty ECO_PORT_SKEW_PS]} {
    clock_fix::port_skew $::env(ECO_PORT_SKEW_PS) $::env(ECO_SETUP_MARGIN)
  }
  eco_report "after the clock repairs"
}

# Clock the registers named in ECO_CLOCK_DELAY later, within ECO_CLOCK_DELAY_LIMIT ps of the mean
# clock arrival, until their setup slack reaches ECO_CLOCK_DELAY_GOAL ps (flow/common/clock_delay.tcl)
if {[env_var_exists_and_non_empty ECO_CLOCK_DELAY]} {
  source $::env(FLOW_COMMON)/clock_delay.tcl
  clock_delay::run $::env(ECO_CLOCK_DELAY) $::env(ECO_CLOCK_DELAY_LIMIT) $::env(ECO_CLOCK_DELAY_GOAL) \
    $::env(ECO_HOLD_MARGIN)
  eco_report "after the clock delay"
}

# Hold buffers off setup paths that keep their hold without them where ECO_HOLD_UNBUFFER (a setup
# goal in ps) is set (flow/common/hold_unbuffer.tcl; hold goal ECO_HOLD_MARGIN)
if {[env_var_exists_and_non_empty ECO_HOLD_UNBUFFER]} {
  source $::env(FLOW_COMMON)/hold_unbuffer.tcl
  hold_unbuffer::run $::env(ECO_HOLD_UNBUFFER) $::env(ECO_HOLD_MARGIN)
  eco_report "after the hold buffers' removal"
}

# Repair setup, then hold
# ECO_SETUP_ARGS adds options to the setup repair. The slice's first ECO stopped in its buffer
# removal moves, which estimate the new net from the global route's trees: with RSZ-0074 ('found
# route to 1 pins, expected 44', the net of placement buffer place29753) after the incremental
# global route, whether or not the routed database's guides were kept, and with a crash in
# GlobalRouter::getPinGridPositions without it. So the slice repairs with -skip_buffer_removal.
set setup_args {}
if {[env_var_exists_and_non_empty ECO_SETUP_ARGS]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
# A stop of the setup repair leaves the moves made so far and says so: in the slice-queue-1 ECO its
# rebuffer move stopped with RSZ-0074 at a net that it had made itself, which the incremental route
# had not routed yet (the slice now repairs with -skip_buffering as well)
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$setup_args} message]} {
  puts "ECO: setup repair STOPPED ($message)"
}
# ECO_HOLD_SETUP_MARGIN (ps, default 0) is the setup slack that hold repair may not take: in the
# check before the top's fourth ECO, hold repair to a 15 ps margin took the setup estimate from
# +15.2 to +0.7 ps, and the second ECO lost 11.6 ps of setup estimate to its detailed route.
set hold_setup_margin 0
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
  set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# ECO_HOLD_WINDOW (ps, the slice): endpoints still under it get one buffer that fits their setup
# window (flow/common/hold_window.tcl)
if {[env_var_exists_and_non_empty ECO_HOLD_WINDOW]} {
  source $::env(FLOW_COMMON)/hold_window.tcl
  # ECO_HOLD_WINDOW_SETUP (ps): the setup slack that the window's buffers leave, ECO_SETUP_MARGIN by default
  set window_setup $::env(ECO_SETUP_MARGIN)
  if {[env_var_exists_and_non_empty ECO_HOLD_WINDOW_SETUP]} {
    set window_setup $::env(ECO_HOLD_WINDOW_SETUP)
  }
  hold_window::run $::env(ECO_HOLD_WINDOW) $window_setup
}
# ECO_SLEW_REPORT (sign-off's max_slew report at the slow corner): the drivers of the nets over the
# limit there are upsized until the slew is under ECO_SLEW_TARGET ps (flow/common/slew_drivers.tcl)
if {[env_var_exists_and_non_empty ECO_SLEW_REPORT]} {
  source $::env(FLOW_COMMON)/slew_drivers.tcl
  slew_drivers::run $::env(ECO_SLEW_REPORT) $::env(ECO_SLEW_TARGET)
}
eco_report repaired

# Legalize the changed cells only
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set entry [dict get $before [$inst getName]]
    # Same name, master and place: a cell rebuilt under its old name (a partition's clock feed
    # moved up the tree) must be legalized again
    if {[lindex $entry 0] eq [[$inst getMaster] getName] && [lindex $entry 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Unroute the nets whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location old_nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $old_nets eq $nets} {
      dict unset before $name
      continue
    }
    foreach net $old_nets {
      dict set touched $net 1
    }
    dict unset before $name
  }
  foreach net $nets {
    dict set touched $net 1
  }
  lappend changed_boxes [$inst getBBox]
}
# Instances left in the list were removed
dict for {name entry} $before {
  foreach net [lindex $entry 2] {
    dict set touched $net 1
  }
}

# Unroute the nets of the changed cells' neighbours too, where ECO_NEIGHBOR_UM is set
# The slice's ECO stopped in detailed routing with DRT-1231 (no access point for the SI pin of
# an untouched flop, fill.offsets.read_data[79]) after 45 minutes: a new or resized cell beside a
# cell whose nets keep their wires can leave that cell's pins no access. Every signal net of a
# cell within this distance of a changed cell is routed again.
if {[env_var_exists_and_non_empty ECO_NEIGHBOR_UM] && [info exists changed_boxes]} {
  set reach [expr {round($::env(ECO_NEIGHBOR_UM) * [$block getDbUnitsPerMicron])}]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach box $changed_boxes {
    set x0 [expr {([$box xMin] - $reach) / $bin}]
    set x1 [expr {([$box xMax] + $reach) / $bin}]
    set y0 [expr {([$box yMin] - $reach) / $bin}]
    set y1 [expr {([$box yMax] + $reach) / $bin}]
    for {set i $x0} {$i <= $x1} {incr i} {
      for {set j $y0} {$j <= $y1} {incr j} {
        dict lappend bins "$i,$j" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set neighbors 0
  set before_count [dict size $touched]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach i [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
      foreach j [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
        if {$near || ![dict exists $bins "$i,$j"]} {
          continue
        }
        foreach grown [dict get $bins "$i,$j"] {
          lassign $grown gx0 gy0 gx1 gy1
          if {[$box xMin] <= $gx1 && [$box xMax] >= $gx0 && [$box yMin] <= $gy1 && [$box yMax] >= $gy0} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    incr neighbors
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: $neighbors cells within $::env(ECO_NEIGHBOR_UM) um of a changed cell add\
    [expr {[dict size $touched] - $before_count}] nets to route again"
}
set nets [concat $port_clock_balance::changed_nets]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
# Nets that a partition's new abstract reaches (ECO_REROUTE_NETS, from abstract_conflicts.py)
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS] && [file exists $::env(ECO_REROUTE_NETS)]} {
  set stream [open $::env(ECO_REROUTE_NETS)]
  set reroute 0
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} {
      continue
    }
    lappend nets $net
    incr reroute
  }
  close $stream
  puts "ECO: $reroute nets routed again for the partitions' new abstracts"
}
# Each such net has one pin taken off and put back, so that the incremental global route takes it
# again and the detailed router has its guides. A database read back from DEF has no guides: in
# the first ECO of run top-route-5 the nets whose wires went without a change of pins got none,
# and 2,027 of them were left unrouted.
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route every signal net again where ECO_FULL_ROUTE = 1
# A routed top read back starts its detailed route with 130 to 160 violations that the session
# which routed it did not report, and a router that may only move the few nets that keep guides
# cannot clear those between two other nets: the fourth top ECO's route ended with a short in the
# south channel, and its repairs with 33 to 138 markers (runs/top-eco-4.rst, review row S28). The
# top's full routes ended with none. Here every signal net loses its wires and gets a guide from
# the full global route below; the clock nets keep theirs, so the built tree stays as timed.
# ECO_FULL_ROUTE = 2 takes the wires off the clock nets as well, routes them on the level's
# CLOCK_ROUTING_LAYERS, and ends with the database of a global route stage (5_1_grt.odb, .sdc), which
# the flow's own detailed route stage then takes: the slice's ECO routes with the clock nets kept
# stalled (runs/slice-eco-1.rst), where the flow's own routes from a global route converged.
if {[env_var_equals ECO_FULL_ROUTE 2]} {
  set full 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr full
    }
  }
  if {!$full} {
    utl::error FLW 947 "ECO_FULL_ROUTE: no signal or clock net had wires"
  }
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      $net clearGuides
    }
  }
  puts "ECO: full route, wires taken off $full signal and clock nets"
  if {[env_var_exists_and_non_empty CLOCK_ROUTING_LAYERS]} {
    set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
    puts "ECO: clock nets routed on $::env(CLOCK_ROUTING_LAYERS)"
  }
  set pin_access_args {}
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend pin_access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend pin_access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  pin_access {*}$pin_access_args
  set grt_args {}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set grt_args $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$grt_args
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
  }
  estimate_parasitics -global_routing
  eco_report "on the new global route"
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  puts "ECO: wrote 5_1_grt.odb for the flow's detailed route"
  exit 0
}

if {[env_var_equals ECO_FULL_ROUTE 1]} {
  set full 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      if {[dict exists $keep [$net getName]]} {
        incr kept
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr full
    }
  }
  if {!$full} {
    utl::error FLW 946 "ECO_FULL_ROUTE: no signal net had wires"
  }
  puts "ECO: full route, wires taken off $full more signal nets, $kept near-critical nets keep theirs"
}

# Guide every net without wires
# The incremental global route guides only nets whose pins changed: in the second ECO of the fifth
# top 2,055 nets kept no guides and were left unrouted (runs/top-eco-2.rst). A full global route
# guides them, and only nets without wires keep its guides, so that the detailed router takes
# every other net as it stands.
set open [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set open [$net getName] 1
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $open [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO: [dict size $open] nets without wires keep guides, [expr {$cleared}] others have theirs taken off"

# Route the changes and fill
# The database before detailed routing is kept, so that a stopped route can start again from it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
# ECO_STOP_BEFORE_DRT = 1 ends here, to judge the ECO's placement and global route first
if {[env_var_equals ECO_STOP_BEFORE_DRT 1]} {
  puts "ECO: stopped before the detailed route (ECO_STOP_BEFORE_DRT)"
  exit 0
}
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
# The ECO changes no constraint, so the routed block's SDC is taken over as it is. write_sdc stopped
# here with 'invalid command name "rite_sdc"' after the encoder's second ECO, once the file was
# already written up to its design rules.
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
