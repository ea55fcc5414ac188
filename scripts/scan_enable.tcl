# Scan enable timing in shift mode

proc say {message} {
  puts "scan_enable: $message"
  flush stdout
}

proc give_up {message} {
  say "ERROR $message"
  exit 2
}

foreach name {SCAN_ODB SCAN_SDC SCAN_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}

# Read the placed block at the slow corner
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(SCAN_ODB) holds no block"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Read the shift-mode constraints
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SCAN_SDC)

# Collect the scan enable pins of flops and clock gates
set enable_pins {}
foreach pin [get_pins -quiet */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell] && ![string match ICG* $cell]} {
    continue
  }
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  lappend enable_pins [get_full_name $pin]
}
set pin_count [llength $enable_pins]
if {$pin_count == 0} {
  give_up "no scan flop or clock gate has a connected SE pin"
}
say "[$block getName]: $pin_count SE pins of scan flops and clock gates"

# Time every path from scan_en, one for each endpoint
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max \
  -group_path_count [expr {2 * $pin_count}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
set worst ""
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set timed $pin $slack
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
say "[dict size $timed] endpoints timed from scan_en"

# Judge every pin
set untimed 0
set failing 0
foreach pin $enable_pins {
  if {![dict exists $timed $pin]} {
    incr untimed
    if {$untimed <= 5} {
      say "untimed: $pin"
    }
  } elseif {[dict get $timed $pin] < 0} {
    incr failing
  }
}
if {$worst ne ""} {
  say "worst setup slack [format %.1f $worst] ps at $worst_pin"
  report_checks -from [get_ports scan_en] -to [get_pins $worst_pin] -path_delay max -format full_clock_expanded
}
say "untimed SE pins: $untimed, SE pins with negative setup slack: $failing"
# A placement without repair has no buffer tree on scan_en, so only the coverage is judged there
if {[info exists ::env(SCAN_ENABLE_SLACK)] && $::env(SCAN_ENABLE_SLACK) eq "0"} {
  say "setup slack not judged (SCAN_ENABLE_SLACK=0)"
  set failing 0
}
if {$untimed > 0 || $failing > 0} {
  say "FAIL"
  exit 1
}
say "PASS"
exit 0
