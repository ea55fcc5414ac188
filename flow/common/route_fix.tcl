# Routing repair after an ECO

# A database read back from DEF has no guides, and the incremental global route gives guides only
# to nets whose pins changed: the second ECO of the fifth top left 2,055 nets whose wires it had
# removed without any (runs/top-eco-2.rst), and the detailed router left them unrouted and kept
# every unguided net's wires as they were. This step routes again every net with no wire and every
# net with a wire or pin near one of the router's markers, from a full global route whose guides
# are kept on those nets only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ROUTE_FIX_MARGIN_UM) * $dbu)}]

# Read the markers
set report $::env(ROUTE_FIX_REPORT)
if {![file exists $report]} {
  utl::error FLW 980 "no router report $report"
}
set stream [open $report]
set boxes {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  } elseif {[string match "*bbox*" $line]} {
    utl::error FLW 981 "cannot read the marker line '$line'"
  }
}
close $stream
puts "Route fix: [llength $boxes] markers in $report"

# ROUTE_FIX_PINS names a file of pins (instance/pin, one a line) that the detailed router found
# without an access point (DRT-1231, which stops it): each pin's box counts as a marker. The gated
# encoder's ECO stopped so on the scan enable pin of a flop beside its changed cells
# (runs/encoder-gated-1.rst).
if {[env_var_exists_and_non_empty ROUTE_FIX_PINS] && [file exists $::env(ROUTE_FIX_PINS)]} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set stream [open $::env(ROUTE_FIX_PINS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set name [string map {\\ {}} [string trim $name]]
    if {$name eq ""} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] || ![dict exists $insts $inst_name] || \
        [[dict get $insts $inst_name] findITerm $pin_name] eq "NULL"} {
      utl::error FLW 983 "route fix: no pin $name"
    }
    set box [[[dict get $insts $inst_name] findITerm $pin_name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    puts "Route fix: pin $name without an access point counts as a marker"
  }
  close $stream
}

proc near_marker {x0 y0 x1 y1} {
  foreach box $::boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

# Find the nets near the markers
# Each wire segment and via point of a net is compared, so that a long net that only passes a
# marker counts too. Patches lie at their path's points and are not read.
set decoder [odb::dbWireDecoder]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set found 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[near_marker $x $y $x $y]} {
      set found 1
      break
    }
  }
  set wire [$net getWire]
  if {!$found && $wire ne "NULL"} {
    $decoder begin $wire
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous eq ""} {
          set previous $point
        }
        lassign $previous xa ya
        lassign $point xb yb
        if {[near_marker [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
               [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]} {
          set found 1
          break
        }
        set previous $point
      }
    }
  }
  if {$found} {
    lappend nets $net
  }
}
puts "Route fix: [llength $nets] nets within $::env(ROUTE_FIX_MARGIN_UM) um of a marker"

# Add the nets without wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend nets $net
  incr open
}
puts "Route fix: $open nets without wires"
if {![llength $nets]} {
  puts "Route fix: nothing to route"
  exit
}

# Route them again
# Only these nets keep guides, so that the detailed router takes every other net as it stands.
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/route_fix_congestion.rpt
set chosen [dict create]
foreach net $nets {
  dict set chosen [$net getName] 1
}
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $chosen [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "Route fix: [llength $nets] nets to route, guides taken off $cleared others"
detailed_route -output_drc $::env(REPORTS_DIR)/route_fix_drc.rpt -verbose 1

# Count what is left
set left 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    incr left
  }
}
puts "Route fix: $left of [llength $nets] nets still without wires"
if {$left} {
  utl::error FLW 982 "$left nets are left unrouted"
}

# ROUTE_FIX_FILL = 1: the input is an ECO's database before its detailed route (5_4_eco_placed.odb,
# fillers taken out), so the fillers go back in here, as eco.tcl does after its own route
if {[env_var_equals ROUTE_FIX_FILL 1]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
