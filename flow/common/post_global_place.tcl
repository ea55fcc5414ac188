# Global placement hook of a partition: input pin registers back to their pins
# (PIN_REGISTER_PULL_UM, pin_register_pull.tcl), then the scan chains stitched by location.
source $::env(FLOW_COMMON)/pin_register_pull.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
