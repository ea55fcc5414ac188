# Registers on clock trunk nets
#
# The tree builder left a register now and then on a trunk net, which also drives leaf buffers. In
# the second routed top u_registers.top_station.scratch[6] hung on a BUFx12 net that fed 17 leaf
# buffers over 100 x 80 um, and its clock pin saw 314 ps of slew (the limit is 60 ps). Each such
# register moves to the nearest leaf net under the same clock gate or clock port.
# Sourced in POST_CTS_TCL before the clock gates and partitions are balanced.

namespace eval trunk_registers {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # The clock gate or the clock port above a clock pin, through buffers and inverters
  proc root_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
  }

  # A net that drives clock buffers as well as registers. The tree builder's dummy loads
  # (clkload*, inverters with nothing on their output) are no buffers of the tree.
  proc is_trunk {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
        return 1
      }
    }
    return 0
  }

  proc run {} {
    set block [ord::get_db_block]
    # Leaf nets by the gate above them
    set leaves [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![string match {clknet_leaf_*} [$net getName]]} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set key [root_of [[$driver getInst] findITerm A]]
      lassign [[$driver getInst] getLocation] x y
      dict lappend leaves $key [list $net $x $y]
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set net [$clock_pin getNet]
      if {![is_trunk $net]} continue
      set key [root_of $clock_pin]
      lassign [$inst getLocation] rx ry
      set best ""
      set best_distance 0
      if {[dict exists $leaves $key]} {
        foreach candidate [dict get $leaves $key] {
          lassign $candidate leaf x y
          set distance [expr {abs($x - $rx) + abs($y - $ry)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        puts "Trunk registers: [$inst getName] on [$net getName] has no leaf net of its gate"
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $best
      puts [format "Trunk registers: %s from %s to %s, %.1f um away" [$inst getName] [$net getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved
    }
    puts "Trunk registers: $moved registers moved to leaf nets"
  }
}
