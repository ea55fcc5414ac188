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
    say "$errors checks could not run, $misses missed"
    exit 2
  }
  if {$misses} {
    say "$misses missed"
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

if {$stage ne "power"} {
  error_out settings "unknown stage '$stage'"
  finish
}

# Standard-cell power of one level in each window
# Called by scripts/targets.sh once per level, with the activity that the bench gave in each window.
set level [setting TARGETS_POWER_LEVEL ""]
set odb [setting TARGETS_POWER_ODB ""]
set sdc [setting TARGETS_POWER_SDC ""]
set spef [setting TARGETS_POWER_SPEF ""]
set scope [setting TARGETS_POWER_SCOPE ""]
set windows [setting TARGETS_POWER_WINDOWS ""]
set coverage_min [number_setting TARGETS_POWER_COVERAGE 95]
foreach name {level odb sdc spef scope windows} {
  if {[set $name] eq ""} {
    error_out "power" "TARGETS_POWER_[string toupper $name] is not set"
  }
}
if {$errors} {
  finish
}
foreach path [concat $odb $sdc [lmap {window file} $windows {set file}]] {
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

# Load the typical corner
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
if {$spef eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics [file tail $spef]
}

# Macros (SRAMs, and the partitions at the top) are left out, and so are the pads.
proc standard_cell_mw {} {
  set groups [sta::design_power [sta::cmd_scene]]
  lassign [lrange $groups 0 3] internal switching leakage total
  lassign [lrange $groups 16 19] macro_internal macro_switching macro_leakage macro_total
  lassign [lrange $groups 20 23] pad_internal pad_switching pad_leakage pad_total
  return [list [expr {1e3 * ($total - $macro_total - $pad_total)}] [expr {1e3 * $macro_total}]]
}

foreach {window file} $windows {
  say "power $level: reading the $window activity from $file, scope $scope"
  read_saif -scope $scope $file
  set annotation [with_output_to_variable report_activity_annotation]
  set annotated ""
  set total ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*Annotated\s+(\d+)\s+([0-9.]+)%} $line -> count share]} {
      set annotated $share
    }
  }
  if {$annotated eq ""} {
    error_out "power $level" "no annotation summary in:\n$annotation"
    finish
  }
  lassign [standard_cell_mw] cells_mw macros_mw
  if {![string is double -strict $cells_mw] || $cells_mw <= 0} {
    error_out "power $level" "no standard-cell power in the $window window"
    finish
  }
  if {$annotated < $coverage_min} {
    error_out "power $level" "only $annotated% of the pins have activity in the $window window, below $coverage_min%"
  }
  say [format "power %s: %s window, standard cells %.4f mW (macros %.4f mW left out), %s%% of pins annotated, %s" \
    $level $window $cells_mw $macros_mw $annotated $parasitics]
  puts [format "figure %s %s %.6f" $level $window $cells_mw]
}
finish
