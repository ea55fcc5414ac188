# Project target checks

set misses 0
set errors 0

proc say {message} {
  puts "targets: $message"
  flush stdout
}

proc judge {topic text passed} {
  global misses
  if {$passed} {
    say "$topic: $text: PASS"
  } else {
    say "$topic: $text: MISS"
    incr misses
  }
}

proc error_out {topic message} {
  global errors
  say "$topic: ERROR $message"
  incr errors
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc number_setting {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    error_out settings "$name is '$value', not a number"
    return $default
  }
  return $value
}

proc finish {} {
  global misses errors
  if {$errors} {
    say "could not run: $errors, missed: $misses"
    exit 2
  }
  if {$misses} {
    say "missed: $misses"
    exit 1
  }
  say "all passed"
  exit 0
}

# Read each level's database into a session of its own
set blocks {}
proc level_block {level path} {
  global blocks
  if {[dict exists $blocks $level]} {
    return [dict get $blocks $level]
  }
  if {![file exists $path]} {
    error_out $level "no database at $path"
    dict set blocks $level ""
    return ""
  }
  say "$level: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error_out $level "cannot read $path: $message"
    dict set blocks $level ""
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error_out $level "$path holds no block"
    dict set blocks $level ""
    return ""
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    error_out $level "$path holds [$block getName], not $level"
    dict set blocks $level ""
    return ""
  }
  dict set blocks $level $block
  return $block
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc um {block length} {
  return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# Standard cells are every instance that is neither a macro nor a physical-only cell.
# Fill and decap are both CORE SPACER in the ASAP7 LEF, so isFiller drops them together.
proc is_standard_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

set checks [setting TARGETS_CHECKS "utilization channels vt"]
set stage [setting TARGETS_STAGE layout]

set slice_odb [setting TARGETS_SLICE_ODB build/flow/cfs_slice/results/6_final.odb]
set encoder_odb [setting TARGETS_ENCODER_ODB build/flow/cfs_encoder/results/6_final.odb]
set top_odb [setting TARGETS_TOP_ODB build/flow/cfs_top/results/6_final.odb]

if {$stage eq "layout"} {
  foreach check $checks {
    if {$check ni {utilization channels vt}} {
      error_out settings "unknown layout check '$check'"
    }
  }

  # Utilization of the free core
  if {"utilization" in $checks} {
    set tolerance [number_setting TARGETS_UTIL_TOLERANCE 3]
    say "utilization: standard cells and taps over the core less its SRAMs, fill and decap left out,\
judged within +-$tolerance points of the target"
    foreach {level path target} [list \
        cfs_slice $slice_odb [number_setting TARGETS_SLICE_UTIL 48] \
        cfs_encoder $encoder_odb [number_setting TARGETS_ENCODER_UTIL 54]] {
      set block [level_block $level $path]
      if {$block eq ""} {
        error_out "utilization $level" "no database"
        continue
      }
      set core [$block getCoreArea]
      if {[$core dx] <= 0 || [$core dy] <= 0} {
        error_out "utilization $level" "the core area is empty"
        continue
      }
      set core_area [um2 $block [expr {wide([$core dx]) * [$core dy]}]]

      # Only the part of an SRAM inside the core is taken off.
      set macro_area 0.0
      set cell_area 0.0
      set macros 0
      set cells 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
          set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
          set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
          if {$dx > 0 && $dy > 0} {
            set macro_area [expr {$macro_area + [um2 $block [expr {wide($dx) * $dy}]]}]
          }
          incr macros
        } elseif {![$master isFiller]} {
          set cell_area [expr {$cell_area + [um2 $block [expr {wide([$master getWidth]) * [$master getHeight]}]]}]
          incr cells
        }
      }
      set free_area [expr {$core_area - $macro_area}]
      if {$cells == 0 || $free_area <= 0} {
        error_out "utilization $level" "$cells cells over $free_area um2 of free core"
        continue
      }
      set utilization [expr {100.0 * $cell_area / $free_area}]
      judge "utilization $level" [format "%.2f%% (%.1f of %.1f um2, %d cells and taps, %d SRAMs), target %s%% +-%s" \
        $utilization $cell_area $free_area $cells $macros $target $tolerance] \
        [expr {abs($utilization - $target) <= $tolerance}]
    }
  }

  # Channels of the top
  if {"channels" in $checks} {
    set limit [number_setting TARGETS_CHANNEL_MAX 12]
    set block [level_block cfs_top $top_odb]
    if {$block eq ""} {
      error_out channels "no top database"
    } else {
      set partitions {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {cfs_slice cfs_encoder}} {
          if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error_out channels "[$inst getName] is not placed"
          }
          lappend partitions $inst
        }
      }
      set slices [llength [lsearch -all [lmap inst $partitions {[$inst getMaster] getName}] cfs_slice]]
      if {$slices != 4 || [llength $partitions] != 5} {
        error_out channels "the top holds $slices slices and [expr {[llength $partitions] - $slices}] encoders, not 4 and 1"
      }
      say "channels: gaps between neighbouring partitions and from the slice array to the north and south edges,\
at most $limit um"
      set die [$block getDieArea]
      set limit_dbu [expr {round($limit * [$block getDbUnitsPerMicron])}]
      set judged 0

      # Gaps between neighbours
      # Two partitions are neighbours when their spans overlap across the gap and no third
      # partition stands in the gap within that overlap.
      foreach first $partitions {
        set a [$first getBBox]
        foreach second $partitions {
          if {$second eq $first} {
            continue
          }
          set b [$second getBBox]
          if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
              [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            judge channels "[$first getName] overlaps [$second getName]" 0
            continue
          }
          foreach {axis low high across_low across_high} {x xMin xMax yMin yMax y yMin yMax xMin xMax} {
            set span_low [expr {max([$a $across_low], [$b $across_low])}]
            set span_high [expr {min([$a $across_high], [$b $across_high])}]
            if {$span_high <= $span_low || [$b $low] < [$a $high]} {
              continue
            }
            set blocked 0
            foreach third $partitions {
              set c [$third getBBox]
              if {$third ne $first && $third ne $second && [$c $low] >= [$a $high] && [$c $high] <= [$b $low] &&
                  [$c $across_low] < $span_high && $span_low < [$c $across_high]} {
                set blocked 1
              }
            }
            if {$blocked} {
              continue
            }
            set gap [expr {[$b $low] - [$a $high]}]
            set direction [expr {$axis eq "x" ? "east" : "north"}]
            judge channels [format "%s to %s (%s), %.3f um, limit %s um" [$first getName] [$second getName] \
              $direction [um $block $gap] $limit] [expr {$gap <= $limit_dbu}]
            incr judged
          }
        }
      }

      # Gaps to the die edge
      # The plan has a channel above and below the slice array only. The encoder stands against
      # the west edge, and the east region is the top's own logic.
      foreach inst $partitions {
        set a [$inst getBBox]
        set master [[$inst getMaster] getName]
        set above 0
        set below 0
        foreach other $partitions {
          set c [$other getBBox]
          if {$other eq $inst || [$c xMax] <= [$a xMin] || [$c xMin] >= [$a xMax]} {
            continue
          }
          if {[$c yMin] >= [$a yMax]} {
            set above 1
          }
          if {[$c yMax] <= [$a yMin]} {
            set below 1
          }
        }
        if {$master eq "cfs_slice"} {
          if {!$above} {
            set gap [expr {[$die yMax] - [$a yMax]}]
            judge channels [format "%s to the north edge, %.3f um, limit %s um" [$inst getName] [um $block $gap] $limit] \
              [expr {$gap >= 0 && $gap <= $limit_dbu}]
            incr judged
          }
          if {!$below} {
            set gap [expr {[$a yMin] - [$die yMin]}]
            judge channels [format "%s to the south edge, %.3f um, limit %s um" [$inst getName] [um $block $gap] $limit] \
              [expr {$gap >= 0 && $gap <= $limit_dbu}]
            incr judged
          }
        } else {
          say [format "channels: %s to the west edge, %.3f um, not a channel of the plan and not judged" \
            [$inst getName] [um $block [expr {[$a xMin] - [$die xMin]}]]]
        }
      }
      if {!$judged} {
        error_out channels "no channel found between the partitions"
      }
    }
  }

  # SLVT share
  if {"vt" in $checks} {
    set limit [number_setting TARGETS_SLVT_MAX 32]
    say "vt: cells whose master ends in _SL over all standard cells, with fill, decap, taps and macros\
left out, at most $limit%"
    set counts {}
    foreach {level path} [list cfs_slice $slice_odb cfs_encoder $encoder_odb cfs_top $top_odb] {
      set block [level_block $level $path]
      if {$block eq ""} {
        error_out "vt $level" "no database"
        continue
      }
      set cells 0
      set slvt 0
      set copies {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
          dict incr copies [$master getName]
        } elseif {[is_standard_cell $master]} {
          incr cells
          if {[string match *_SL [$master getName]]} {
            incr slvt
          }
        }
      }
      if {$cells == 0} {
        error_out "vt $level" "no standard cells in $path"
        continue
      }
      dict set counts $level [list $cells $slvt $copies]
      judge "vt $level" [format "%.2f%% SLVT (%d of %d cells), limit %s%%" [expr {100.0 * $slvt / $cells}] \
        $slvt $cells $limit] [expr {100.0 * $slvt <= $limit * $cells}]
    }

    # Whole design, with each partition counted once for every copy that the top places
    if {[dict size $counts] == 3} {
      lassign [dict get $counts cfs_top] cells slvt copies
      set parts {}
      foreach level {cfs_slice cfs_encoder} {
        set number [expr {[dict exists $copies $level] ? [dict get $copies $level] : 0}]
        lassign [dict get $counts $level] level_cells level_slvt
        incr cells [expr {$number * $level_cells}]
        incr slvt [expr {$number * $level_slvt}]
        lappend parts "$number x $level"
      }
      if {[join $parts ", "] ne "4 x cfs_slice, 1 x cfs_encoder"} {
        error_out "vt design" "the top places [join $parts {, }], not 4 slices and 1 encoder"
      } else {
        judge "vt design" [format "%.2f%% SLVT (%d of %d cells: top, %s), limit %s%%" [expr {100.0 * $slvt / $cells}] \
          $slvt $cells [join $parts ", "] $limit] [expr {100.0 * $slvt <= $limit * $cells}]
      }
    } else {
      error_out "vt design" "needs all three levels"
    }
  }
  finish
}

if {$stage ni {power slews}} {
  error_out settings "unknown stage '$stage'"
  finish
}

# Standard-cell power of one level in each window
# The slews stage reads the full macro models and records the slews that the power stage must see.
set level [setting TARGETS_POWER_LEVEL ""]
set odb [setting TARGETS_POWER_ODB ""]
set database [setting TARGETS_POWER_SOURCE $odb]
set sdc [setting TARGETS_POWER_SDC ""]
set spef [setting TARGETS_POWER_SPEF ""]
set scope [setting TARGETS_POWER_SCOPE ""]
set window [setting TARGETS_POWER_WINDOW ""]
set activity [setting TARGETS_POWER_ACTIVITY ""]
set slews_file [setting TARGETS_POWER_SLEWS ""]
set coverage_min [number_setting TARGETS_POWER_COVERAGE 90]
set required {level odb sdc spef scope slews_file}
if {$stage eq "power"} {
  lappend required window activity
}
foreach name $required {
  if {[set $name] eq ""} {
    error_out "power" "TARGETS_POWER_[string toupper $name] is not set"
  }
}
if {$errors} {
  finish
}
set inputs [list $odb $sdc]
if {$stage eq "power"} {
  lappend inputs $activity $slews_file
}
foreach path $inputs {
  if {![file exists $path]} {
    error_out "power $level" "no file $path"
  }
}
if {$spef ne "estimate" && ![file exists $spef]} {
  error_out "power $level" "no parasitics at $spef"
}
if {$errors} {
  finish
}

# Typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $libs] != 10} {
  error_out "power $level" "found [llength $libs] typical libraries of RVT and SLVT, not 10"
  finish
}
foreach lib $libs {
  read_liberty $lib
}
foreach lib [setting TARGETS_POWER_MACRO_LIBS ""] {
  if {![file exists $lib]} {
    error_out "power $level" "no macro library $lib"
    finish
  }
  read_liberty $lib
}

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error_out "power $level" "$odb holds [$block getName]"
  finish
}
read_sdc $sdc

# Sort the instances of the database
set macro_masters {}
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_masters [$master getName]
  } elseif {[is_standard_cell $master]} {
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
}
if {$cells == 0 || $unplaced} {
  error_out "power $level" "$unplaced of $cells standard cells in $odb are not placed"
  finish
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set state [expr {$routed ? "routed" : "placed"}]

if {$spef eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
} else {
  read_spef $spef
  set parasitics "parasitics read from [file tail [setting TARGETS_POWER_SPEF_SOURCE $spef]]"
}
set contents [list "$cells standard cells" "$routed routed nets"]
foreach {name number} $macro_masters {
  lappend contents "$number $name"
}
say "power $level: $state database [file tail $database] ([join $contents {, }]), $parasitics"

# Leaf instances as timing sees them
set standard_pins {}
set macro_pins {}
set macros {}
set no_model 0
foreach inst [get_cells *] {
  set reference [get_property $inst ref_name]
  if {[dict exists $macro_masters $reference]} {
    lappend macros $inst
    lappend macro_pins {*}[get_pins -of_objects $inst]
  } elseif {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    incr no_model
  } else {
    lappend standard_pins {*}[get_pins -of_objects $inst]
  }
}
if {$no_model} {
  error_out "power $level" "$no_model instances have no library cell at the typical corner"
  finish
}
if {[llength $macros] != [tcl::mathop::+ {*}[dict values $macro_masters]]} {
  error_out "power $level" "timing sees [llength $macros] macros, the database [dict values $macro_masters]"
  finish
}
set other_pins [concat $macro_pins [get_ports *]]

proc pins_by_origin {pins} {
  set origins {}
  foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
  return $origins
}

proc count {origins name} {
  return [expr {[dict exists $origins $name] ? [dict get $origins $name] : 0}]
}

# Slews of the clock network
# read_saif limits the density of each pin to about the inverse of its slew at the time of reading. A
# placed database has no clock tree, so one gate drives a whole gated clock with a slew of tens of
# nanoseconds, and the clock's activity would be cut to a few percent of the trace's. Every
# clock-network pin of a database without a tree is given the slew of a tree's leaf before the
# activity is read, and a density that was still cut is refused after it.
set clock_pins {}
set tree_cells 0
foreach pin [concat $standard_pins $macro_pins] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
    if {[get_property $pin direction] eq "output"} {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr tree_cells
      }
    }
  }
}
if {![llength $clock_pins]} {
  error_out "power $level" "no pin is on a clock network"
  finish
}
if {$tree_cells} {
  set clock_note "clock tree of $tree_cells buffers and inverters"
} else {
  set leaf_slew [number_setting TARGETS_POWER_CLOCK_SLEW 40]
  set_assigned_transition $leaf_slew $clock_pins
  set clock_note "no clock tree, $leaf_slew ps assumed at the [llength $clock_pins] clock-network pins"
}

proc pin_slews {pin} {
  return [lmap name {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $pin $name}]
}

# Pins on the nets that the macros drive
set held {}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach member [get_pins -of_objects $net] {
      dict set held [get_full_name $member] $member
    }
  }
}

# Record the slews of the full macro models
if {$stage eq "slews"} {
  set stream [open $slews_file w]
  set written 0
  foreach pin [concat [dict values $held] $standard_pins] {
    puts $stream [list [get_full_name $pin] {*}[pin_slews $pin]]
    incr written
  }
  close $stream
  say "power $level: slews of $written pins written to $slews_file, [dict size $held] of them on nets that macros drive"
  finish
}

# Macro outputs as sources of activity
# The power engine's activity search does not cross a clock-to-output arc, so the trace's activity
# never reaches a cell that only macros feed, and such a cell is left at zero activity. The macros
# are read here without those arcs, which makes their outputs sources that take the trace's
# activity, and the slews that the arcs gave are put back on every pin of the nets they drive.
set recorded {}
set stream [open $slews_file]
while {[gets $stream line] >= 0} {
  if {[catch {llength $line} fields] || $fields != 5} {
    error_out "power $level" "cannot read the slew line '$line' in $slews_file"
    finish
  }
  dict set recorded [lindex $line 0] [lrange $line 1 end]
}
close $stream
dict for {name pin} $held {
  if {![dict exists $recorded $name]} {
    error_out "power $level" "$slews_file gives no slew for $name"
    finish
  }
  foreach value [dict get $recorded $name] flags {{-rise -max} {-fall -max} {-rise -min} {-fall -min}} {
    set_assigned_transition {*}$flags $value $pin
  }
}

# Every standard-cell pin keeps the slews of the full models
set moved 0
set example ""
foreach pin $standard_pins {
  set name [get_full_name $pin]
  if {![dict exists $recorded $name]} {
    error_out "power $level" "$slews_file gives no slew for $name"
    finish
  }
  foreach now [pin_slews $pin] before [dict get $recorded $name] {
    if {![string is double -strict $now] || abs($now - $before) > 1e-3} {
      incr moved
      set example "$name ($before ps, now $now ps)"
      break
    }
  }
}
if {$moved} {
  error_out "power $level" "$moved standard-cell pins lost the slews of the full macro models, $example among them"
  finish
}
say "power $level: [llength $macros] macros read without clock-to-output arcs, slews held on [dict size $held] pins\
of their output nets, all [llength $standard_pins] standard-cell pin slews as with the full models"

set slews {}
foreach pin $standard_pins {
  dict set slews $pin [get_property $pin slew_max]
}
set worst_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $slews] 0]
say [format "power %s: %s, worst standard-cell slew %.1f ps at %s" $level $clock_note \
  [dict get $slews $worst_pin] [get_full_name $worst_pin]]

# One window per session, so that no annotation is left over from another
say "power $level: reading the $window activity from $activity, scope $scope"
read_saif -scope $scope $activity

# Refuse densities that were cut to the slew
# The computed slews that are reported are about 1.49 times those that cut a density, and an
# assigned slew is used as it is, so the check takes the lower bound.
set cut 0
set example ""
dict for {pin slew} $slews {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "saif" && $density * $slew * 1e-12 > 0.97} {
    incr cut
    set example [get_full_name $pin]
  }
}
if {$cut} {
  error_out "power $level" "$cut standard-cell pins have a density cut to their slew, $example among them"
  finish
}

# Annotation summary
with_output_to_variable text {report_activity_annotation}
set reported {}
foreach line [split $text "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin pins]} {
    dict set reported $origin $pins
  } elseif {[string trim $line] ne ""} {
    error_out "power $level" "cannot read the annotation line '$line'"
    finish
  }
}
if {![dict exists $reported saif] || ![dict exists $reported unannotated]} {
  error_out "power $level" "no annotation summary in '$text'"
  finish
}

# Coverage of the standard-cell pins
# A pin on the free-running clock takes its activity from the clock definition, which is exact,
# so it counts as covered.
set origins [pins_by_origin $standard_pins]
set others [pins_by_origin $other_pins]
if {[count $origins propagated] + [count $others propagated] != [dict get $reported unannotated]} {
  error_out "power $level" "the pins give [expr {[count $origins propagated] + [count $others propagated]}]\
without activity, the summary [dict get $reported unannotated]"
  finish
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set covered [expr {[count $origins saif] + [count $origins clock] + [count $origins constant]}]
if {$pins == 0} {
  error_out "power $level" "no standard-cell pins"
  finish
}
set coverage [expr {100.0 * $covered / $pins}]
say [format "power %s: %s window, %.2f%% of %d standard-cell pins covered, limit %s%% (by origin: %s)" \
  $level $window $coverage $pins $coverage_min $origins]
if {$coverage < $coverage_min} {
  error_out "power $level" [format "only %.2f%% of the standard-cell pins have activity in the %s window" \
    $coverage $window]
  finish
}

# Power less the macros and pads
# The macro group of the design must agree with the macros counted one by one.
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  error_out "power $level" "the design power has [llength $groups] fields, not 24"
  finish
}
set total [lindex $groups 3]
set macro_total [lindex $groups 19]
set pad_total [lindex $groups 23]
set counted 0.0
foreach inst $macros {
  set counted [expr {$counted + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
if {abs($counted - $macro_total) > 1e-6 * max($total, 1e-12)} {
  error_out "power $level" "the macro group gives $macro_total W, the macros one by one $counted W"
  finish
}
set cells_mw [expr {1e3 * ($total - $macro_total - $pad_total)}]
if {![string is double -strict $cells_mw] || $cells_mw <= 0} {
  error_out "power $level" "no standard-cell power in the $window window"
  finish
}
say [format "power %s: %s window, standard cells %.4f mW, macros %.4f mW left out" \
  $level $window $cells_mw [expr {1e3 * $macro_total}]]
puts [format "figure %s %s %.6f" $level $window $cells_mw]
puts "basis $level $state [file tail $database], $parasitics, $clock_note"
finish
