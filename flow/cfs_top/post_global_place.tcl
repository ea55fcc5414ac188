# Top after global placement

source $::env(TOP_DIR)/request_corner.tcl
release_request_registers
source $::env(TOP_DIR)/scan_stitch.tcl
# Nets that would cross a partition get buffer chains through the channels (channel_feed.tcl)
source $::env(TOP_DIR)/channel_feed.tcl
channel_feed::run
