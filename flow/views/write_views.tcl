# Partition abstract and timing view

# Run through the partition's own flow settings ('make run'), once for each corner.
# VIEW_CORNER is slow, typical or fast, ABSTRACT_SOURCE the stage to read, VIEW_SDC the mode's
# constraints, and VIEWS_DIR the output folder.
set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set stage $::env(ABSTRACT_SOURCE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load the stage and one corner's libraries
# A session with both corners loaded gives the fast view the slow clock-to-output.
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_TCL)
# The typical corner takes the platform's TT cells and the SRAMs' only view.
if {$corner eq "typical"} {
  set corner_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set corner_libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $corner_libs {
  read_liberty $lib
}
puts "Views: $name from $stage at the $corner corner"

# Drop the outside driver from the constraints
# write_timing_model counts the clock port's driving cell into every arc, so the view is
# written as if each pin were driven ideally and the top adds its own wire and driver.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $views/${name}_$suffix.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_out

# Read constraints and parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
regexp {^([0-9])} $stage -> stage_number
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}

# Write the timing view
# The top's tree supplies the source latency, so none is counted in the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$suffix -cell_name $name $views/${name}_$suffix.lib
puts "Views: wrote $views/${name}_$suffix.lib"

# Write the abstract with the slow view only
# Occupied layers are covered whole, so the top routes nothing over the partition below M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  source [file join [file dirname [info script]] notch_pins.tcl]
  notch_pins $views/$name.lef
  puts "Views: wrote $views/$name.lef"
}

# Put the constraints' on-chip variation into the view's setup and hold arcs
# write_timing_model times the arcs without derates (flow/views/view_derate.tcl).
source [file join [file dirname [info script]] view_derate.tcl]
view_derate::correct $views/${name}_$suffix.lib
