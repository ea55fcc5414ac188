# Top floorplan geometry

# Sets plan_* variables in the caller from the partition abstracts and CHANNEL_WIDTH.
set plan_db [ord::get_db]
set plan_slice [$plan_db findMaster cfs_slice]
set plan_encoder [$plan_db findMaster cfs_encoder]
if {$plan_slice eq "NULL" || $plan_encoder eq "NULL"} {
  utl::error FLW 930 "the partition abstracts are not loaded"
}
set plan_site NULL
foreach plan_lib [$plan_db getLibs] {
  if {[$plan_lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set plan_site [$plan_lib findSite $::env(PLACE_SITE)]
    break
  }
}
set plan_site_width [ord::dbu_to_microns [$plan_site getWidth]]
set plan_row_height [ord::dbu_to_microns [$plan_site getHeight]]

set plan_slice_width [ord::dbu_to_microns [$plan_slice getWidth]]
set plan_slice_height [ord::dbu_to_microns [$plan_slice getHeight]]
set plan_encoder_width [ord::dbu_to_microns [$plan_encoder getWidth]]
set plan_encoder_height [ord::dbu_to_microns [$plan_encoder getHeight]]
set plan_channel $::env(CHANNEL_WIDTH)

proc plan_floor {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Track snap
# place_macro moves a partition up to one pin-layer pitch so that its pins land on the tracks,
# and the floorplan keeps that much room in each channel.
set plan_snap 0.0
foreach plan_layer {M4 M5 M6} {
  set plan_pitch [ord::dbu_to_microns [[[$plan_db getTech] findLayer $plan_layer] getPitch]]
  set plan_snap [expr {max($plan_snap, $plan_pitch)}]
}

# Die
# Two slice rows and three channels set the height, and the chip's slot sets a 2:1 outline.
# Each snap comes off the height, so that no channel can end up wider than CHANNEL_WIDTH.
set plan_height [plan_floor [expr {2 * $plan_slice_height + 3 * $plan_channel - 2 * $plan_snap}] \
  [expr {2 * $plan_row_height}]]
set plan_width [expr {ceil(2 * $plan_height / $plan_site_width - 1e-6) * $plan_site_width}]
set plan_width [format %.3f $plan_width]
set plan_height [format %.3f $plan_height]
set plan_middle_y [expr {$plan_height / 2}]
set plan_array_east [expr {3 * $plan_channel + $plan_encoder_width + 2 * $plan_slice_width}]
set plan_east_region [expr {$plan_array_east + $plan_channel}]

if {$plan_encoder_height > 2 * $plan_slice_height + $plan_channel} {
  utl::error FLW 931 "the encoder ($plan_encoder_height um) is taller than the slice array"
}
if {$plan_east_region + 2 * $plan_channel > $plan_width} {
  utl::error FLW 932 "no east region is left east of the array ($plan_array_east of $plan_width um)"
}
