# Pin notches in an abstract's obstructions

# The bloated obstruction covers the pins at the edge, and the router then finds no access point
# for some of them (DRT-0073). Each pin gets a notch in the obstruction of its own layer, two
# pitches wider than the pin on each side (one pitch still failed) and two pitches deeper, and
# the rest of the edge band stays covered, so the top's wires reach the pins and little else.
proc notch_pins {lef_file} {
  set tech [ord::get_db_tech]
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in

  # Collect signal pin shapes by layer
  set pins {}
  set pin ""
  set use ""
  set layer ""
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set use SIGNAL
    } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> word] && $pin ne ""} {
      set use $word
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> word] && $word eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # Rewrite the obstruction of every pin layer
  set out {}
  set layer ""
  set notched 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [dict exists $pins $layer] && \
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
      foreach box [notch_box $x0 $y0 $x1 $y1 [dict get $pins $layer] $pitch] {
        lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
      }
      incr notched
      continue
    }
    lappend out $line
  }

  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Views: notched the obstructions of $notched pin layers"
}

# Split one obstruction box around the pins that lie on its edges
proc notch_box {x0 y0 x1 y1 pin_boxes pitch} {
  set sides {}
  set depth 0.0
  foreach box $pin_boxes {
    lassign $box px0 py0 px1 py1
    foreach {side touches extent} [list \
        south [expr {$py0 <= $y0 + $pitch}] [expr {$py1 - $y0}] \
        north [expr {$py1 >= $y1 - $pitch}] [expr {$y1 - $py0}] \
        west [expr {$px0 <= $x0 + $pitch}] [expr {$px1 - $x0}] \
        east [expr {$px1 >= $x1 - $pitch}] [expr {$x1 - $px0}]] {
      if {$touches} {
        dict lappend sides $side $box
        set depth [expr {max($depth, $extent + 2 * $pitch)}]
      }
    }
  }
  if {![dict size $sides]} {
    return [list [list $x0 $y0 $x1 $y1]]
  }

  # Core, then the bands of the sides with pins
  set south [dict exists $sides south]
  set north [dict exists $sides north]
  set west [dict exists $sides west]
  set east [dict exists $sides east]
  set cx0 [expr {$west ? $x0 + $depth : $x0}]
  set cy0 [expr {$south ? $y0 + $depth : $y0}]
  set cx1 [expr {$east ? $x1 - $depth : $x1}]
  set cy1 [expr {$north ? $y1 - $depth : $y1}]
  set boxes [list [list $cx0 $cy0 $cx1 $cy1]]
  if {$west} {
    lappend boxes [list $x0 $cy0 $cx0 $cy1]
  }
  if {$east} {
    lappend boxes [list $cx1 $cy0 $x1 $cy1]
  }
  if {$south} {
    lappend boxes [list $x0 $y0 $x1 $cy0]
  }
  if {$north} {
    lappend boxes [list $x0 $cy1 $x1 $y1]
  }

  # Cut one notch for each pin out of the band that it lies in
  set result {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set pieces [list $box]
    foreach side {south north west east} {
      if {![dict exists $sides $side]} {
        continue
      }
      foreach pin [dict get $sides $side] {
        lassign $pin px0 py0 px1 py1
        set nx0 [expr {$px0 - 2 * $pitch}]
        set ny0 [expr {$py0 - 2 * $pitch}]
        set nx1 [expr {$px1 + 2 * $pitch}]
        set ny1 [expr {$py1 + 2 * $pitch}]
        set kept {}
        foreach piece $pieces {
          lappend kept {*}[subtract_box $piece [list $nx0 $ny0 $nx1 $ny1]]
        }
        set pieces $kept
      }
    }
    lappend result {*}$pieces
  }
  return $result
}

# A box less a hole, as up to four boxes
proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  set tolerance 1e-6
  if {$hx0 >= $x1 - $tolerance || $hx1 <= $x0 + $tolerance || $hy0 >= $y1 - $tolerance || $hy1 <= $y0 + $tolerance} {
    return [list $box]
  }
  set hx0 [expr {max($hx0, $x0)}]
  set hy0 [expr {max($hy0, $y0)}]
  set hx1 [expr {min($hx1, $x1)}]
  set hy1 [expr {min($hy1, $y1)}]
  set pieces {}
  if {$hy0 > $y0 + $tolerance} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1 - $tolerance} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  if {$hx0 > $x0 + $tolerance} {
    lappend pieces [list $x0 $hy0 $hx0 $hy1]
  }
  if {$hx1 < $x1 - $tolerance} {
    lappend pieces [list $hx1 $hy0 $x1 $hy1]
  }
  return $pieces
}
