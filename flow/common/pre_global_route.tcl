# Global route hook of a partition, ahead of the route
#
# Clock nets on CLOCK_ROUTING_LAYERS (review row S42). In slice-fetch-1 the router put 30.6 of
# the clock nets' 58.1 mm on M2 and M3 (M2 11.3, M3 19.3, M4 12.6, M5 11.7, M6 3.2 mm), whose
# resistance is 1.9 to 2.4 times that of M5, on which the tree is estimated (set_rc.tcl). The
# routed tree then came out slower than estimated, and unevenly: the window register that the
# flow's input budgets counted from (chosen near the mean at the tree stage) was clocked 47 ps
# after the mean at FF once routed, which hid up to 48 ps of input hold from the flow's repair;
# window registers at the chain heads came 71 ps after the port registers' mean (port skew), and
# a leaf net reached 150 ps of clock slew.
if {[env_var_exists_and_non_empty CLOCK_ROUTING_LAYERS]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  puts "Clock nets routed on $::env(CLOCK_ROUTING_LAYERS)"
}

# Late capture of named port registers (LATE_CAPTURE_REGISTERS, late_capture.tcl)
if {[env_var_exists_and_non_empty LATE_CAPTURE_REGISTERS]} {
  source $::env(FLOW_COMMON)/late_capture.tcl
}
