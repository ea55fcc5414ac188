# Top synthesis with the partitions as black boxes
# CI holds the top's constraints to its limits on this netlist, before any partition is placed.

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_files [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*]
set out build/ci/top_blackbox
file mkdir $out

# Unpack the primary flavour's libraries
foreach lib $liberty_files {
    if {[string match *.gz $lib]} {
        set plain $out/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $plain
        lappend plain_libs $plain
    } else {
        lappend plain_libs $lib
    }
}
set flop_plain [lindex [lsearch -all -inline $plain_libs *SEQ*] 0]

# Read the cells, the top and the partitions' ports
foreach lib $plain_libs {
    yosys read_liberty -lib $lib
}
yosys read_slang {*}[glob rtl/common/*.v] {*}[glob rtl/top/*.v] {*}[glob rtl/encoder/*.v] {*}[glob rtl/slice/*.v] \
    {*}[glob rtl/models/*.v] --top cfs_top --blackboxed-module cfs_encoder --blackboxed-module cfs_slice
yosys hierarchy -top cfs_top

# Drop parameters from the black-box instances
# A hardened block has no parameters, and the elaborator leaves its own values on the instances.
yosys setparam -unset DECODERS t:cfs_slice
yosys setparam -unset k t:cfs_encoder

# Map to the primary flavour
yosys synth -flatten -top cfs_top
yosys dfflibmap -liberty $flop_plain -dont_use *DFFHQx4*
set abc_args {}
foreach lib $plain_libs {
    lappend abc_args -liberty $lib
}
yosys abc -D 943 {*}$abc_args
yosys hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys opt_clean -purge
yosys write_verilog -noattr $out/cfs_top.v
