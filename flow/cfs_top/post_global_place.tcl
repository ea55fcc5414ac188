# Top after global placement

source $::env(TOP_DIR)/request_corner.tcl
release_request_registers
source $::env(TOP_DIR)/scan_stitch.tcl
