# Buffer the long output nets of clock gates
#
# In the gated slice (runs/slice-gated-1.rst) each bank's RTL clock gate drives only its SRAM's
# clock pin and one inferred gate, behind which all the bank's registers hang. The tree builder saw
# a net with one sink and built nothing on it, and the SRAM pin came back onto it after the tree
# (post_cts.tcl). The placer had put the bank gate beside its enable logic: fill.bank[4]'s gate stood
# at (30.4, 67.6) um, its inferred gate at (70.7, 146.5) and its SRAM pin at (67.2, 184.8), so one
# ICGx2 drove about 150 um of wire. Sign-off read 350 to 489 ps of slew at the bank gates' outputs
# and 356 to 598 ps at the inferred gates' clock pins (limit 320 ps), and those gates' registers
# were clocked 39 to 89 ps after the free port registers.
#
# gate_feed::run puts a chain of buffers (the tree's buffer) on each clock gate's output net whose
# farthest sink lies more than limit_um (Manhattan) from the gate: the buffers stand every step_um
# along an L-shaped path from the gate towards the sinks' centre, and the last one drives the sinks.
# Placement is legalized by the caller. Sourced by post_cts.tcl where GATE_FEED_UM is set, after the
# SRAM clock pins are back on their nets and before the gate balance.

namespace eval gate_feed {
  variable master BUFx12_ASAP7_75t_R

  proc run {limit_um step_um} {
    variable master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($limit_um * $dbu)}]
    set step [expr {round($step_um * $dbu)}]
    set buffer_master [[ord::get_db] findMaster $master]
    if {$buffer_master eq "NULL"} {
      utl::error FLW 968 "gate_feed: no cell $master"
    }
    set chained 0
    set added 0
    foreach inst [$block getInsts] {
      if {![string match {ICG*} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm GCLK]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      lassign [$out getAvgXY] ok dx dy
      set sinks {}
      set far 0
      set sx 0
      set sy 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $out} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        lappend sinks $iterm
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      if {![llength $sinks] || $far <= $limit} {
        continue
      }
      set cx [expr {$sx / [llength $sinks]}]
      set cy [expr {$sy / [llength $sinks]}]
      set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set count [expr {max(1, int(ceil(double($length) / $step)))}]
      # Points along the L-shaped path, x first; the last one stands at the sinks' centre
      set points {}
      for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        set run_x [expr {abs($cx - $dx)}]
        if {$along <= $run_x} {
          set px [expr {$dx + ($cx >= $dx ? $along : -$along)}]
          set py $dy
        } else {
          set px $cx
          set rest [expr {$along - $run_x}]
          set py [expr {$dy + ($cy >= $dy ? $rest : -$rest)}]
        }
        lappend points [list [expr {round($px)}] [expr {round($py)}]]
      }
      # Build the chain: gate output net -> buffer 1 -> ... -> last buffer -> the sinks
      set base [string map {. _ [ _ ] _ \\ {} $ _} "gate_feed_[$inst getName]"]
      set upstream $net
      set index 0
      foreach point $points {
        set name "${base}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block ${name}_net]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $own
        set upstream $own
        incr index
        incr added
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $upstream
      }
      incr chained
      puts [format "Gate feed: %s drove %d sinks up to %.1f um away; %d buffers towards (%.1f, %.1f) um" \
        [$inst getName] [llength $sinks] [expr {double($far) / $dbu}] $count \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    puts "Gate feed: $added buffers on $chained clock gate outputs over $limit_um um"
    if {$added} {
      global_connect
    }
  }
}
