# Top's placed timing by kind of path

# Before the tree every clock pin is ideal. A partition's view counts its own tree in its arcs,
# and OpenSTA takes the view's clock tree path back out ("macro clock tree delay"), so the
# partitions' registers are timed as if clocked with the top's own.
# Run through the top's flow settings: make -f flow/Makefile.top place-timing-top
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Read the clock tree path of each clock pin from a view
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set found {}
  set pin ""
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {values\(\s*"([0-9.eE+-]+)"\s*\)} $line -> value]} {
      dict set found $pin $kind $value
      set kind ""
    }
  }
  return $found
}

set insertions {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set cell [regsub {_(ss|tt|ff)\.lib$} [file tail $lib] {}]
  dict set insertions $cell [view_insertion $lib]
}

# List the partitions and their insertion delays
set partitions {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $insertions $master]} {
    continue
  }
  lappend partitions [get_name $inst]
  dict for {pin sides} [dict get $insertions $master] {
    puts [format "Top placed timing: %s/%s clock tree path %s" [get_name $inst] $pin $sides]
  }
}
if {![llength $partitions]} {
  utl::error FLW 981 "no partition instance found"
}

# Split the paths by what they touch
set partition_pins {}
foreach name $partitions {
  lappend partition_pins {*}[get_pins $name/*]
}
set top_registers [all_registers -cells]
puts "Top placed timing: worst setup, all paths"
report_checks -path_delay max -format end -group_path_count 5
puts "Top placed timing: worst setup, the top's own paths"
report_checks -path_delay max -from $top_registers -to $top_registers -format end -group_path_count 5
puts "Top placed timing: worst setup, into partitions"
report_checks -path_delay max -to $partition_pins -format end -group_path_count 5
puts "Top placed timing: worst setup, out of partitions"
report_checks -path_delay max -through $partition_pins -to $top_registers -format end -group_path_count 5
report_checks -path_delay max -through $partition_pins -to $top_registers -group_path_count 1
report_worst_slack -max
report_tns
