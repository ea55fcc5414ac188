# Slice outline

source $::env(FLOW_COMMON)/scan_swap.tcl

# Measure the SRAMs
set db [ord::get_db]
set bank [$db findMaster fakeram_256x64]
set table [$db findMaster fakeram7_64x256]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set table_width [ord::dbu_to_microns [$table getWidth]]
set table_height [ord::dbu_to_microns [$table getHeight]]

# Fit the bank array above the table
# Four bank columns with two channels fill the north-west, with a strip as wide as a channel to
# their east. The table stands in the south-west corner below them, with a gap of two keep-outs.
set min_width [expr {4 * $bank_width + 3 * $::env(BANK_CHANNEL)}]
set min_height [expr {2 * $bank_height + $table_height + 2 * $::env(MACRO_ROWS_HALO_Y) + 1.08}]

set utilization [expr {$::env(CELL_UTILIZATION) / 100.0}]
set aspect 1.0
set growth $::env(PLACE_GROWTH)
source $::env(FLOW_COMMON)/outline.tcl
