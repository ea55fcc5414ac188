# Rosinweed-CFS encoder, flow constraints

source flow/cfs_encoder/func.sdc

# Scan enable left free
# The flow repairs shift paths together with functional ones, so only func.sdc holds scan_en at 0.
unset_case_analysis [get_ports scan_en]

# Scan enable at the shift period
# scan_en is 0 in functional mode and changes only in shift mode, where shift.sdc times it at the
# 10 ns period with 4 ns outside the block. Here it keeps that mode's bound, not the core period.
set shift_period 10000
set_max_delay [expr {0.60 * $shift_period}] -from [get_ports scan_en]
