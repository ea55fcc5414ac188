# Take the tree builder's delay buffers off the SRAM clock branches
#
# In the slice whose bank SRAMs feed the word windows directly (review row S31), each bank's RTL
# clock gate drives only its SRAM. The SRAM clock pins are off their nets while the tree is built
# (pre_cts.tcl), so the tree builder saw each bank gate as a sink of its own and balanced it with
# a chain of 20 delay buffers (about 620 ps at SS) above the leaf that feeds four bank gates. Back
# on the gate and its feed chain, bank 6's SRAM was clocked at 1,465 ps against 550 ps for the
# window registers that take its output, and that path missed setup by 287 ps.
#
# sram_clock_align::run walks up from each SRAM's clock pin through buffers and clock gates to the
# nearest row of delaybuf_* buffers, and takes them out one at a time, nearest the leaf first,
# while the SRAM is clocked later than the registers' mean arrival by more than half a buffer.
# A chain buffer is taken out only when everything that it clocks is an SRAM, a clock gate that
# clocks only SRAMs, or a dummy load, so that no register moves. Sourced by post_cts.tcl after the
# SRAM clock pins are back and after the gate feed; needs the clocks propagated and parasitics
# estimated.

namespace eval sram_clock_align {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return ""
  }

  proc clock_input {inst} {
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return ""
  }

  proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match {fakeram*} $master]} {
      return sram
    }
    if {[string match {ICG*} $master]} {
      return gate
    }
    if {[string match {BUFx*} $master]} {
      return buffer
    }
    if {[string match {*load*} [$inst getName]] || [string match {INVx*} $master]} {
      return load
    }
    return other
  }

  # True when everything clocked from this net is an SRAM or a dummy load
  proc clocks_only_srams {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [kind $inst] {
        sram -
        load {}
        buffer -
        gate {
          set next [output_net $inst]
          if {$next eq "" && [kind $inst] eq "buffer"} {
            continue
          }
          if {$next eq "" || ![clocks_only_srams $next]} {
            return 0
          }
        }
        default {
          return 0
        }
      }
    }
    return 1
  }

  proc pin_arrival {name} {
    return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
  }

  # Mean clock arrival over the registers, in ps
  proc register_mean {block} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [pin_arrival "[$inst getName]/CLK"]
      if {$arrival eq ""} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 995 "sram_clock_align: no register clock arrival"
    }
    return [expr {$sum / $count}]
  }

  # The delaybuf_* buffers in a row above an SRAM's clock pin, nearest the pin first
  proc chain_above {net} {
    set chain {}
    for {set depth 0} {$depth < 96} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[kind $inst] ni {buffer gate}} {
        break
      }
      if {[string match {delaybuf_*} [$inst getName]]} {
        lappend chain $inst
      } elseif {[llength $chain]} {
        break
      }
      set net [clock_input $inst]
      if {$net eq ""} {
        break
      }
    }
    return $chain
  }

  # Join a buffer's output net to its input net and delete the buffer
  proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  proc run {} {
    set block [ord::get_db_block]
    set mean [register_mean $block]
    puts [format "SRAM clocks: registers' mean arrival %.1f ps" $mean]
    set removed 0
    foreach inst [$block getInsts] {
      if {[kind $inst] ne "sram"} {
        continue
      }
      set clock_pin [$inst findITerm clk]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]
      set before [pin_arrival "$name/clk"]
      foreach buffer [chain_above [$clock_pin getNet]] {
        set late [expr {[pin_arrival "$name/clk"] - $mean}]
        set step [expr {[pin_arrival "[$buffer getName]/Y"] - [pin_arrival "[$buffer getName]/A"]}]
        if {$late < 0.5 * $step || ![clocks_only_srams [[$buffer findITerm Y] getNet]]} {
          break
        }
        remove_buffer $buffer
        incr removed
        estimate_parasitics -placement
      }
      puts [format "SRAM clocks: %s from %.1f to %.1f ps" $name $before [pin_arrival "$name/clk"]]
    }
    puts "SRAM clocks: took out $removed delay buffers"
  }
}
