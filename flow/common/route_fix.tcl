# Routing repair at the router's markers

# The ECO's detailed route can end with markers between nets that it did not route again: a
# database read back from DEF has no guides, so the router keeps such nets' wires as they are.
# Every net with a wire or pin near a marker is routed again here, with guides from the
# incremental global route, and the database is written back in place.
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
if {![llength $boxes]} {
  puts "Route fix: nothing to repair"
  exit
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

# Route them again
# One pin of each net is taken off and put back, so that the incremental global route gives it
# guides, as in eco.tcl.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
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
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/route_fix_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
