# Rosinweed-CFS top, flow constraints

source flow/cfs_top/func.sdc

# Scan enable left free
# The flow repairs shift paths together with functional ones, so only sign-off holds scan_en by mode.
unset_case_analysis [get_ports scan_en]
