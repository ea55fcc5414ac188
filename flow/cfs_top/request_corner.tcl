# Request pins' first registers

# req_ready answers req_valid in the same cycle, and the input budget leaves about 400 ps for
# the wire and the gates. Placed freely, the ready register and the request register sat 300 um
# from the pins, pulled west by the slices' request buses, and missed by 160 ps. With only those
# held at the pins, the credit and room state that decides ready stayed in the middle and the
# loop through it missed by as much. The registers that the request pins reach through gates,
# and the request control's own state, are therefore held next to the pins during global
# placement, which then draws the gates between them there too, and are released for
# legalization after it. The entries sent to the slices and the registers that take the
# slices' reports stay free, since they belong between the slices and the corner. A placement region does not
# serve: the global placer diverges on one this small (GPL-0304).
proc request_registers {block} {
  set found [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "req_valid" && ![string match {req_data*} $name]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend frontier [list [$bterm getNet] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
          dict set found [$inst getName] [list $inst $y]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $y]
          }
        }
      }
    }
    set frontier $next
  }
  # The request control's own state
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_request.*} $name]} {
      continue
    }
    if {[regexp {^u_request\.(entry_|rq_|freed|setup_arrived)} $name]} {
      continue
    }
    if {[dict exists $found $name] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set found $name [list $inst -1]
  }
  return $found
}

# Hold the registers next to their pins
# Each goes level with the pin that reaches it, in columns west of the core's east edge, and
# the control state goes just below the request pins.
proc hold_request_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set column_pitch [ord::microns_to_dbu 3.0]
  set columns 6
  set index 0
  set ::request_registers {}
  set found [request_registers $block]
  set lowest [$core yMax]
  dict for {name entry} $found {
    if {[lindex $entry 1] >= 0} {
      set lowest [expr {min($lowest, [lindex $entry 1])}]
    }
  }
  set control_y [expr {$lowest - [ord::microns_to_dbu 10.0]}]
  dict for {name entry} $found {
    lassign $entry inst y
    if {$y < 0} {
      set y $control_y
    }
    set x [expr {[$core xMax] - [ord::microns_to_dbu 4.0] - ($index % $columns) * $column_pitch}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::request_registers $name
    incr index
  }
  puts "Request corner: [llength $::request_registers] registers held next to the request pins"
}

# Release them for legalization
proc release_request_registers {} {
  set block [ord::get_db_block]
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "Request corner: $released registers released"
}
