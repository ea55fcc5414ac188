# Top outline

source $::env(FLOW_COMMON)/scan_swap.tcl

# Size the die around the partitions
source $::env(TOP_DIR)/plan.tcl
set ::env(DIE_AREA) "0 0 $plan_width $plan_height"
set ::env(CORE_AREA) "0 0 $plan_width $plan_height"

puts [format "Outline: slice %.3f x %.3f um, encoder %.3f x %.3f um, channels %.1f um" \
  $plan_slice_width $plan_slice_height $plan_encoder_width $plan_encoder_height $plan_channel]
puts [format "Outline: die %s x %s um, east region from x = %.3f um" \
  $plan_width $plan_height $plan_east_region]
