# Rosinweed-CFS encoder, flow constraints

source flow/cfs_encoder/func.sdc

# Scan enable left free
# The flow repairs shift paths together with functional ones, so only sign-off holds scan_en by mode.
unset_case_analysis [get_ports scan_en]

# Scan enable untimed
# scan_en is held constant in both sign-off modes, so none of its paths is ever timed there.
set_false_path -from [get_ports scan_en]
