# Partition synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map to the primary flavour only
# Logic is mapped in RVT, and the placement repair moves only the paths that need it to SLVT.
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_$::env(PRIMARY_VT)_*" [file tail $lib]]} {
    lappend primary_libs $lib
  }
}
set liberty_args {}
foreach lib $primary_libs {
  lappend liberty_args -liberty $lib
}
set flop_lib [lsearch -inline -glob $primary_libs *_SEQ_*]
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Elaborate and flatten
# The stock adder cells and the internal ABC pass are left out: a flat mapping by the final ABC run is faster at this clock.
synth -flatten -top $::env(DESIGN_NAME) -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Turn synchronous resets into logic
# No ASAP7 flop has a reset pin, and folding the reset into the enable lets a reset open the clock gate.
techmap -map $::env(FLOW_COMMON)/sync_reset_map.v
techmap
opt -fast -nodffe -nosdff

# Name registers after their outputs
splitnets
yosys rename -wire t:\$_*DFF*

# Gate wide enable groups
# A setting of 0 leaves the enables as load muxes, and only the RTL's own gates remain.
set inferred_gates ""
if {$::env(CLOCK_GATE_MIN_FLOPS) > 0} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  # Tie every inferred gate's test pin to scan_en
  # Shift must reach every flop, so each gate opens while scan_en is high.
  yosys cd $::env(DESIGN_NAME)
  set inferred_gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
  foreach gate [split [string trim $inferred_gates] "\n"] {
    if {$gate eq ""} {
      continue
    }
    connect -port [lindex [split $gate /] end] SE scan_en
  }
  yosys cd
}
puts "Inferred clock gates: [llength [split [string trim $inferred_gates] "\n"]]"

# Map flops
# DFFHQx4 has no scan twin, so it stays out and the scan swap finds only DFFHQN cells.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
# SYNTH_ABC_SCRIPT names another of the flow's ABC scripts (abc_area.script), for the cell-count trials
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {[info exists ::env(SYNTH_ABC_SCRIPT)] && $::env(SYNTH_ABC_SCRIPT) ne ""} {
  set abc_script $::env(SCRIPTS_DIR)/$::env(SYNTH_ABC_SCRIPT)
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
