# Encoder outline

source $::env(FLOW_COMMON)/scan_swap.tcl

# Measure the transpose SRAMs
set buffer [[ord::get_db] findMaster fakeram7_64x256]
set buffer_width [ord::dbu_to_microns [$buffer getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer getHeight]]

# Leave room beside and around the SRAM stack
# The two SRAMs stand on top of each other along the west edge, with a logic strip to the east
# and a band above and below wide enough for tapped rows.
set min_width [expr {$buffer_width + 2 * $::env(MACRO_ROWS_HALO_X) + $::env(LOGIC_STRIP)}]
set min_height [expr {2 * $buffer_height + 2 * ($::env(LOGIC_STRIP) + $::env(MACRO_ROWS_HALO_Y))}]

set utilization [expr {$::env(CELL_UTILIZATION) / 100.0}]
set aspect 2.0
set growth $::env(PLACE_GROWTH)
source $::env(FLOW_COMMON)/outline.tcl
