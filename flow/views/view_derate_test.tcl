# Bad-input test of view_derate.tcl's own check
# Writes the encoder's fast view into a scratch folder and expects view_derate::correct to pass on
# it; then writes it again with one setup arc moved 5 ps off the value that write_timing_model gave
# and expects the step to stop with FLW-994. Run with 'make -f flow/Makefile.top view-derate-test'.
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_TCL)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set sdc_text [read [open $::env(VIEW_SDC)]]
set sdc_file $views/test.sdc
set out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $sdc_file
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] view_derate.tcl]

proc write_view {lib bad} {
  write_timing_model -library_name test -cell_name $::env(DESIGN_NAME) $lib
  if {$bad} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    # The first setup arc's first value, 5 ps up
    set start [string first "timing_type : setup_rising" $text]
    regexp -start $start -indices {values\("([-0-9.]+)"\)} $text -> where
    set value [string range $text {*}$where]
    set text [string replace $text {*}$where [format %.5f [expr {$value + 5.0}]]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "view_derate_test: setup value $value moved to [expr {$value + 5.0}]"
  }
}

set result pass
# The unchanged view first, while the session still holds the constraints' derates
write_view $views/good.lib 0
if {[catch {view_derate::correct $views/good.lib} message]} {
  puts "view_derate_test: FAIL, the unchanged view stopped: $message"
  set result fail
}
read_sdc $sdc_file
write_view $views/bad.lib 1
if {![catch {view_derate::correct $views/bad.lib} message]} {
  puts "view_derate_test: FAIL, the moved arc was not found"
  set result fail
} elseif {![string match "*FLW-0994*" $message]} {
  puts "view_derate_test: FAIL, stopped for another reason: $message"
  set result fail
} else {
  puts "view_derate_test: the moved arc stopped the step as expected: $message"
}
puts "view_derate_test: $result"
if {$result ne "pass"} {
  exit 1
}
