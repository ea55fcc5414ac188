# Top outline

source $::env(FLOW_COMMON)/scan_swap.tcl

# Size the die around the partitions
source $::env(TOP_DIR)/plan.tcl
set ::env(DIE_AREA) "0 0 $plan_width $plan_height"
# The core stands four rows inside the die, so that the edge rails and their vias up to M7 stay
# inside the die.
set core_margin 1.08
set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$plan_width - $core_margin}] \
  [expr {$plan_height - $core_margin}]]

puts [format "Outline: slice %.3f x %.3f um, encoder %.3f x %.3f um, channels %.1f um" \
  $plan_slice_width $plan_slice_height $plan_encoder_width $plan_encoder_height $plan_channel]
puts [format "Outline: die %s x %s um, east region from x = %.3f um" \
  $plan_width $plan_height $plan_east_region]
