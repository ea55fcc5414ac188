# Buffers along long port nets
#
# The placer keeps a port's own buffer near the logic that it serves, not near the pin: in the
# fourth routed top the ring station's output buffers stood 207 um east of the ring_out pins on
# the south edge, and each BUFx4 drove that wire alone (659 ps of slew at ring_out_data[6] at
# sign-off, where the limit is 320 ps). A port net with a single cell pin that lies more than
# `limit` um from its port, and whose far end sees more than `slew` ps on the parasitics loaded
# (the sign-off run's, in the ECO), gets a chain of buffers on the straight line between the two,
# one every `step` um. The slew test leaves out the 476 out_data nets of 80 to 160 um, whose strong
# buffers drive them within the limit. Run by eco.tcl (ECO_PORT_FEED = 1) before legalization,
# which moves the new buffers to free sites.

namespace eval port_feed {
  variable count 0

  # Worst slew at the far end of a port's net: at the port for an output, at its loads for an input
  proc far_slew {bterm} {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set pins [get_ports -quiet $name]
    } else {
      set pins [get_pins -quiet -of_objects [get_nets -quiet [[$bterm getNet] getName]]]
    }
    set worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }

  proc run {{limit_um 60} {step_um 60} {slew_ps 200} {master_name BUFx4_ASAP7_75t_R}} {
    variable count
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 980 "port_feed: no master $master_name"
    }
    set chains 0
    set buffers 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        continue
      }
      set iterm [lindex $iterms 0]
      set pins [$bterm getBPins]
      if {![llength $pins]} {
        continue
      }
      set box [[lindex $pins 0] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$iterm getAvgXY] ok cx cy
      if {!$ok} {
        set ibox [[$iterm getInst] getBBox]
        set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      }
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$distance <= $limit_um * $dbu} {
        continue
      }
      set slew [far_slew $bterm]
      if {$slew <= $slew_ps} {
        continue
      }
      set n [expr {int(floor(double($distance) / ($step_um * $dbu)))}]
      if {$n < 1} {
        continue
      }
      # From the signal's source to its sink: the cell for an output, the pin for an input
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      if {$output} {
        lassign [list $cx $cy $px $py] x0 y0 x1 y1
      } else {
        lassign [list $px $py $cx $cy] x0 y0 x1 y1
      }
      # The port keeps its net, whose name is the port's: the netlist writes a net of the port's
      # name as the port itself, so a port moved to a new net while its old net kept the driver
      # came out as a loop with two drivers (the first try, run top-route-5). For an output the
      # driving cell moves to the first new net, for an input the load to the last.
      $iterm disconnect
      if {$output} {
        set upstream [odb::dbNet_create $block "port_feed_[incr count]_source"]
        $upstream setSigType SIGNAL
        $iterm connect $upstream
      } else {
        set upstream $net
      }
      for {set k 1} {$k <= $n} {incr k} {
        incr count
        set name "port_feed_$count"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
          incr count
          set name "port_feed_$count"
        }
        set f [expr {double($k) / ($n + 1)}]
        set x [expr {round($x0 + ($x1 - $x0) * $f)}]
        set y [expr {round($y0 + ($y1 - $y0) * $f)}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set downstream [odb::dbNet_create $block ${name}_net]
        $downstream setSigType SIGNAL
        [$inst findITerm A] connect $upstream
        [$inst findITerm Y] connect $downstream
        set upstream $downstream
        incr buffers
      }
      # The last buffer drives the port's own net for an output, the load for an input.
      if {$output} {
        set last [$block findInst $name]
        [$last findITerm Y] disconnect
        [$last findITerm Y] connect $net
        odb::dbNet_destroy $upstream
      } else {
        $iterm connect $upstream
      }
      incr chains
      puts [format "Port feed: %s, %.1f um from %s, %.1f ps of slew, %d buffers" [$bterm getName] \
              [expr {double($distance) / $dbu}] [[$iterm getInst] getName] $slew $n]
    }
    global_connect
    puts "Port feed: $chains port nets, $buffers buffers"
    return $buffers
  }
}
