# Global route hook of a partition, ahead of the route
#
# Clock nets on CLOCK_ROUTING_LAYERS (review row S42). In slice-fetch-1 the router put 30.6 of
# the clock nets' 58.1 mm on M2 and M3 (M2 11.3, M3 19.3, M4 12.6, M5 11.7, M6 3.2 mm), whose
# resistance is 1.9 to 2.4 times that of M5, on which the tree is estimated (set_rc.tcl). The
# routed tree then came out slower than estimated, and unevenly: the window register that the
# flow's input budgets counted from (chosen near the mean at the tree stage) was clocked 52 ps
# after sign-off's reference register at FF once routed, which hid up to 48 ps of input hold from
# the flow's repair; a window register among the port registers came 71 ps after their mean (port
# skew), and a leaf net reached 150 ps of clock slew.
if {[env_var_exists_and_non_empty CLOCK_ROUTING_LAYERS]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  puts "Clock nets routed on $::env(CLOCK_ROUTING_LAYERS)"
}

# Late capture of named port registers (LATE_CAPTURE_REGISTERS, late_capture.tcl)
if {[env_var_exists_and_non_empty LATE_CAPTURE_REGISTERS]} {
  source $::env(FLOW_COMMON)/late_capture.tcl
}

# Legalize with a reach of 60 um
# The stage's repair can put a wire buffer over an SRAM, beyond the legalizer's default reach of
# 500 sites and 100 rows (27 um): wire25275 stopped slice-queue-1's first global route stage with
# DPL-0036. The stage's own detailed_placement calls get the reach that post_cts.tcl uses.
if {[info commands detailed_placement_default] eq ""} {
  rename detailed_placement detailed_placement_default
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {60 60}
    }
    detailed_placement_default {*}$args
  }
}
