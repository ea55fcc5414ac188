# Input pin registers pulled back to their pins after global placement
#
# Global placement pulls an input's pin register towards its loads. In slice-fetch-1, iss_pop's
# pin register stood 160 um from its pin, its input read -112.8 ps of setup at global route while
# its own loads kept about 178 ps, and moving it back on the routed database cost a full global
# route (review row S41, flow/common/pin_register_move.tcl). Here the move is made on the global
# placement, ahead of the placement repair, the tree and every timing repair, which then see the
# register where it stays.
#
# A pin register is a flop whose D pin is on an input port's net, or behind one gate whose output
# drives only that D pin and which has the port's net as an input, buffers aside; a register fed
# from more than one port is none. Ports of the clocks, the scan enable and the scan inputs are
# left out. Each register further than PIN_REGISTER_PULL_UM from
# its pin moves, with such a gate, to PIN_REGISTER_INSET_UM (default 8) inside the pin towards the
# die's centre; detailed placement legalizes them later in the stage. Sourced in
# POST_GLOBAL_PLACE_TCL through flow/common/post_global_place.tcl.

namespace eval pin_register_pull {
  proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Registers of one input net: {register gate} pairs, gate "" where the D pin is on the net or
  # behind buffers only (the flow's input buffers stand at the pins)
  proc registers_of {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [list $inst ""]
        }
        continue
      }
      if {[string match {BUF*} [[$inst getMaster] getName]] && $depth < 3} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[registers_of $out [expr {$depth + 1}]]
        }
        continue
      }
      # One gate between the port and the register
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {[llength $outputs] != 1} {
        continue
      }
      set out [lindex $outputs 0]
      set loads {}
      foreach load [$out getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [llength [$out getBTerms]]} {
        continue
      }
      set load [lindex $loads 0]
      if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
        lappend found [list [$load getInst] $inst]
      }
    }
    return $found
  }

  proc run {limit_um inset_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [centre $die] cx cy
    set moved 0
    set checked 0
    # A register fed from more than one port (the slice's wake register) is no pin register
    set ports_of [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        foreach pair [registers_of [$bterm getNet]] {
          dict lappend ports_of [[lindex $pair 0] getName] [$bterm getName]
        }
      }
    }
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|ring_clk|scan_en|scan_in)} $port]} {
        continue
      }
      set net [$bterm getNet]
      set bpins [$bterm getBPins]
      if {$net eq "NULL" || ![llength $bpins]} {
        continue
      }
      lassign [centre [[lindex $bpins 0] getBBox]] px py
      set dx [expr {$cx - $px}]
      set dy [expr {$cy - $py}]
      set d [expr {sqrt($dx * $dx + $dy * $dy)}]
      set tx [expr {int($px + $dx / $d * $inset_um * $dbu)}]
      set ty [expr {int($py + $dy / $d * $inset_um * $dbu)}]
      foreach pair [registers_of $net] {
        lassign $pair reg gate
        if {[llength [lsort -unique [dict get $ports_of [$reg getName]]]] > 1} {
          continue
        }
        incr checked
        lassign [centre [$reg getBBox]] rx ry
        set distance [expr {(abs($rx - $px) + abs($ry - $py)) / double($dbu)}]
        if {$distance <= $limit_um} {
          continue
        }
        set cells [list $reg]
        if {$gate ne ""} {
          lappend cells $gate
        }
        foreach cell $cells {
          $cell setLocation $tx $ty
          $cell setPlacementStatus PLACED
        }
        puts [format "Pin register pull: %s (%s) from %.1f um to %.1f um of its pin%s" [$reg getName] \
          $port $distance $inset_um [expr {$gate eq "" ? "" : ", with [$gate getName]"}]]
        incr moved
      }
    }
    puts "Pin register pull: $moved of $checked input pin registers moved (limit $limit_um um)"
    if {$checked == 0} {
      utl::error FLW 1030 "pin_register_pull: no input pin register found"
    }
  }
}

if {[env_var_exists_and_non_empty PIN_REGISTER_PULL_UM]} {
  pin_register_pull::run $::env(PIN_REGISTER_PULL_UM) \
    [expr {[env_var_exists_and_non_empty PIN_REGISTER_INSET_UM] ? $::env(PIN_REGISTER_INSET_UM) : 8.0}]
}
