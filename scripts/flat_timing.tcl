# Flat timing of cfs_top

proc progress {message} {
    puts "flat_timing: [clock format [clock seconds] -format %H:%M:%S] $message"
    flush stdout
}

proc fail {message} {
    puts "flat_timing: error: $message"
    flush stdout
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "missing file $path" }
    return $path
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Pick the worst slack of a list of path ends
proc least_slack {ends} {
    set worst ""
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Find the clock transition that fires a register
# The Liberty arc from the clock pin to the output tells the active edge, so a falling-edge
# flop or an SRAM is measured at its own edge instead of at the clock's rise.
proc active_transition {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    if {$found eq ""} { fail "[get_full_name $pin] has no clock-to-output arc" }
    return $found
}

# Measure the clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock transition} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
        if {$path eq "NULL" || $path eq ""} { fail "no $side clock arrival at [get_full_name $pin]" }
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> seen]} {
            fail "unexpected arrival tag at [get_full_name $pin]: [$path tag]"
        }
        if {$seen ne $clock} { fail "the worst arrival at [get_full_name $pin] is of $seen, not $clock" }
        lappend times [$path arrival]
    }
    return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc clock_names {pin} {
    set found {}
    foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
    return $found
}

# Find the launching register of a path
# Path pins run from the endpoint back to the clock source, so the pin after the startpoint
# is the launching register's clock pin when both sit on one instance.
proc launch_clock_pin {end} {
    set path [$end path]
    set start_path [$path start_path]
    if {$start_path eq "NULL" || $start_path eq ""} { return "" }
    set start [$start_path pin]
    set pins [$path pins]
    set index [lsearch -exact $pins $start]
    if {$index < 0 || $index + 1 >= [llength $pins]} { return "" }
    set clock_pin [lindex $pins [expr {$index + 1}]]
    if {[$start instance] eq [sta::top_instance]} { return "" }
    if {[$clock_pin instance] ne [$start instance]} { return "" }
    return [list $clock_pin [active_transition $clock_pin]]
}

# Find the capturing register or clock gate of a path, and the clock transition at its pin
proc capture_clock_pin {end} {
    if {![$end is_check] || [$end is_output_delay]} { return "" }
    set target [$end target_clk_path]
    if {$target eq "NULL" || $target eq ""} { return "" }
    set clock_pin [$target pin]
    if {[$clock_pin instance] ne [[$end pin] instance]} { return "" }
    if {![regexp {^\S+ \S+ ([v^])} [$target tag] -> mark]} { fail "unexpected clock tag at [get_full_name $clock_pin]: [$target tag]" }
    return [list $clock_pin [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc append_heading {file heading} {
    set report [open $file a]
    puts $report "$heading\n"
    close $report
}

proc inside {pin instance} {
    return [string match $instance/* [get_full_name $pin]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read the session settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [readable [setting FLAT_SDC]]
set out [setting FLAT_SESSION_DIR]
set parasitics [setting FLAT_PARASITICS]
set path_limit 200000
set clock_ports {clk ring_clk}
set partitions {u_encoder cfs_encoder u_slice0 cfs_slice u_slice1 cfs_slice u_slice2 cfs_slice u_slice3 cfs_slice}
set netlists [dict create \
    cfs_top [readable [setting FLAT_TOP_NETLIST]] \
    cfs_slice [readable [setting FLAT_SLICE_NETLIST]] \
    cfs_encoder [readable [setting FLAT_ENCODER_NETLIST]]]
if {$parasitics ni {spef none}} { fail "FLAT_PARASITICS must be spef or none, not $parasitics" }
if {$parasitics eq "spef"} {
    set spefs [dict create \
        cfs_top [readable [setting FLAT_TOP_SPEF]] \
        cfs_slice [readable [setting FLAT_SLICE_SPEF]] \
        cfs_encoder [readable [setting FLAT_ENCODER_SPEF]]]
}
file mkdir $out
progress "session $mode $corner, parasitics $parasitics"

# Read the corner's libraries
# The list follows the platform's WC and BC lists for RVT and SLVT. The SRAMs have one
# typical view, which both corners read.
if {![dict exists {slow SS fast FF} $corner]} { fail "unknown corner $corner, expected slow or fast" }
set process [dict get {slow SS fast FF} $corner]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach flavour {RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 "" SIMPLE 211120 .gz} {
        read_liberty [readable $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib$suffix]
    }
}
foreach sram {fakeram_256x64 fakeram7_64x256} {
    read_liberty [readable $lib_dir/$sram.lib]
}
progress "libraries read"

# Read and link the levels
foreach level {cfs_slice cfs_encoder cfs_top} {
    read_verilog [dict get $netlists $level]
}
if {[catch {link_design cfs_top} linked] || !$linked} { fail "cfs_top did not link" }

# Check every cell against the libraries
# Tap, fill and decap cells have no Liberty view and stay black boxes. Any other unknown
# cell would drop its arcs, so it stops the session.
set references {}
foreach cell [get_cells -hierarchical *] {
    dict incr references [get_property $cell ref_name]
}
set physical 0
dict for {reference count} $references {
    if {$reference in {cfs_slice cfs_encoder} || [llength [get_lib_cells -quiet */$reference]]} continue
    if {[string match TAPCELL_* $reference] || [string match FILLER* $reference] || [string match DECAP* $reference]} {
        incr physical $count
        continue
    }
    fail "$count instances of $reference have no Liberty cell or netlist"
}
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} { fail "the top has no instance $instance" }
    if {[get_property $cell ref_name] ne $module} { fail "$instance is a [get_property $cell ref_name], not a $module" }
    if {![llength [get_cells -quiet $instance/*]]} { fail "$instance is empty: the $module netlist did not link" }
}
progress "linked [tcl::mathop::+ {*}[dict values $references]] instances, $physical of them without timing views (tap and fill)"

# Read the parasitics of every level
if {$parasitics eq "spef"} {
    read_spef [dict get $spefs cfs_top]
    foreach {instance module} $partitions {
        read_spef -path $instance [dict get $spefs $module]
    }
    progress "parasitics read"
}

# Read the constraints
# The SDC's port budgets propagate the clocks and refer to the mean register arrival only
# once this variable is set. In a flat session that mean is taken over the registers of all
# three levels, not over the top's own as at the top's sign-off.
set ::clock_tree_built 1
read_sdc $sdc
foreach name $clock_ports {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { fail "$sdc creates no clock $name" }
    if {![$clock is_propagated]} { fail "$name is not propagated after $sdc" }
}
progress "constraints read"

# Check the annotation
# Drivers whose nets have no load are left out of extraction and are no fault.
if {$parasitics eq "spef"} {
    report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
    set report [open $out/parasitics.rpt]
    set lines [split [read $report] \n]
    close $report
    set section ""
    set counted 0
    set missing {}
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            incr counted
            if {$section eq "partially unannotated" && $count > 0} { fail "$count drivers are partly annotated, see $out/parasitics.rpt" }
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name] && $section eq "unannotated"} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                fail "unparsed line in $out/parasitics.rpt: $line"
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing $name }
            continue
        }
        if {[string trim $line] ne ""} { fail "unparsed line in $out/parasitics.rpt: $line" }
    }
    if {$counted != 2} { fail "$out/parasitics.rpt lacks its driver counts" }
    if {[llength $missing]} { fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]" }
    progress "every loaded net is annotated"
}

# Report the slack of the whole design
set figures [open $out/figures.txt w]
puts $figures "session $mode $corner $parasitics"
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} { fail "no constrained $check path" }
    puts $figures "$check [ps $worst] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock \
        -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
progress "worst setup [ps [sta::worst_slack_cmd max]] ps, worst hold [ps [sta::worst_slack_cmd min]] ps"

# Report the paths across each partition boundary
set boundary_report $out/boundary.rpt
close [open $boundary_report w]
set port_registers {}
set partners {}
foreach {instance module} $partitions {
    set sides {in {} out {}}
    foreach pin [get_pins $instance/*] {
        if {[get_name $pin] in $clock_ports} continue
        switch [get_property $pin direction] {
            input { dict lappend sides in $pin }
            output { dict lappend sides out $pin }
        }
    }
    foreach side {in out} {
        set pins [dict get $sides $side]
        if {![llength $pins]} { fail "$instance has no data pins of side $side" }
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count $path_limit \
            -endpoint_path_count 4 -unique_paths_to_endpoint]
        if {[llength $ends] >= $path_limit} { fail "more than $path_limit paths cross $instance ($side); raise path_limit" }
        if {![llength $ends]} { fail "no timed path crosses $instance ($side)" }
        set setup [least_slack $ends]

        # Collect the registers at both ends
        # Path ends are freed by the next search or clock query, so their pins are taken first.
        set pairs {}
        foreach end $ends {
            lappend pairs [list [launch_clock_pin $end] [capture_clock_pin $end]]
        }
        foreach pair $pairs {
            lassign $pair launch capture
            foreach own [list $launch $capture] other [list $capture $launch] {
                if {$own eq "" || ![inside [lindex $own 0] $instance]} continue
                foreach clock [clock_names [lindex $own 0]] {
                    dict set port_registers $instance $clock [get_full_name [lindex $own 0]] $own
                    if {$other eq "" || [inside [lindex $other 0] $instance]} continue
                    if {$clock ni [clock_names [lindex $other 0]]} continue
                    dict set partners $instance $clock [get_full_name [lindex $other 0]] $other
                }
            }
        }

        set hold [least_slack [find_timing_paths -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]]
        if {$hold eq ""} { fail "no timed hold path crosses $instance ($side)" }
        puts $figures "boundary $instance $side [ps $setup] [ps $hold] [llength $ends]"

        set through [expr {$side eq "in" ? "inputs" : "outputs"}]
        append_heading $boundary_report "$instance, setup paths through its $through"
        report_checks -through $pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock -fields {slew cap fanout} -digits 1 >> $boundary_report
        append_heading $boundary_report "$instance, hold paths through its $through"
        report_checks -through $pins -path_delay min -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock -fields {slew cap fanout} -digits 1 >> $boundary_report
    }
    progress "$instance: paths through [llength [dict get $sides in]] inputs and [llength [dict get $sides out]] outputs"
}

# Measure the clock arrival at the partition ports
set skew_report [open $out/skew.rpt w]
puts $skew_report "Clock arrival in ps, midway between early and late, at each partition's port registers"
puts $skew_report "and at the registers across the boundary that exchange data with them\n"
foreach {instance module} $partitions {
    foreach clock $clock_ports {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock]] {
            if {[get_property $pin direction] eq "input" && [inside $pin $instance]} { lappend loads $pin }
        }
        if {![llength $loads]} { fail "$instance/$clock drives no cell inside the partition" }
        set at_pin {}
        foreach pin $loads { lappend at_pin [clock_arrival $pin $clock rise] }

        if {![dict exists $port_registers $instance $clock]} { fail "$instance has no $clock register on a timed port path" }
        set own {}
        dict for {name found} [dict get $port_registers $instance $clock] {
            lassign $found pin transition
            set time [clock_arrival $pin $clock $transition]
            lappend own $time
            puts $skew_report [format "%-10s %-9s port    %8.1f  %s" $instance $clock $time $name]
        }
        set other {}
        if {[dict exists $partners $instance $clock]} {
            dict for {name found} [dict get $partners $instance $clock] {
                lassign $found pin transition
                set time [clock_arrival $pin $clock $transition]
                lappend other $time
                puts $skew_report [format "%-10s %-9s across  %8.1f  %s" $instance $clock $time $name]
            }
        }
        set all [concat $own $other]
        set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set partner_range [expr {[llength $other] ? [format "%.1f %.1f" [tcl::mathfunc::min {*}$other] [tcl::mathfunc::max {*}$other]] : "- -"}]
        puts $figures [format "skew %s %s %.1f %d %.1f %.1f %.1f %d %s %.1f" $instance $clock [mean $at_pin] \
            [llength $own] [mean $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
            [llength $other] $partner_range $spread]
    }
    progress "$instance: clock arrivals measured"
}
close $skew_report

puts $figures "end"
close $figures
progress "session $mode $corner complete"
exit 0
