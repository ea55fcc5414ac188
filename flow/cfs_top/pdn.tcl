# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the east region and the channels
# The rails climb straight to the M7 straps. M5 and M6 straps would block the partition pins that
# face the channels and take the channels' horizontal tracks, so the top has none.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Mesh over the whole die
# M7 crosses every M6 strap of the partitions, and M8 and M9 spread the supply from the bumps.
# M8 and M9 repeat within 10.8 um, so every 16 um bump pad covers a crossing of its net's straps.
# At a 21.6 um M8 pitch a pad could miss its net's M8 strap, and the current then ran up to 10 um
# along one M9 strap first, which was most of the top's 4.9% static drop.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# Join the layers
# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing, which pdngen's defaults
# break. Without them the stacks from the rails to M7 put V6 cuts 34 nm apart (V6.S.1-2-3 wants
# 45 nm), which was most of the first routed top's markers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions at their M6 straps
define_pdn_grid -name partitions -macro -cells {cfs_slice cfs_encoder} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
