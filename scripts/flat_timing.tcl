set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set out $::env(OUT)
file mkdir $out
file delete $out/summary.rpt

proc fail {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

# inputs
set libs [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)]
set sdc constraints/${top}_$mode.sdc
set inputs [concat $libs $sdc $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF)]
foreach path $inputs {
    if {![file readable $path]} { fail "missing $path" }
}

# both levels, linked flat
# The kit's Liberty puts timing groups on output pins, which the reader reports thousands of times.
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} { fail "$top does not link" }
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "cluster_partition" || ![get_property $cell is_hierarchical]} {
        fail "$name is not linked to the partition's netlist"
    }
}

# parasitics
# The partition's file is read once for each copy, under that copy's instance.
proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach name $partitions { read_spef -path $name $::env(PARTITION_SPEF) }
}
read_parasitics

# constraints
# The SPEF is read again after the SDC, because the timer keeps the reduced wire models that
# the SDC's arrival queries made, and a set_load there would not reach them.
set ::clock_tree_built 1
read_sdc $sdc
if {$mode ne "func"} {
    source flow/test_clock_gates.tcl
    puts "[file rootname [file tail [info script]]]: SE held at 0 on [open_test_clock_gates] clock gates in $mode"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# annotation
# Drivers of nets without a load (unused macro outputs, carry outputs, unused input bits) have
# no wires and are left out. Any other net without parasitics means the corner is not timed.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    set nets [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
    foreach net $nets {
        if {$net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { return 1 }
    }
    return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [lmap line [split $annotation \n] { string trim $line }]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
set unloaded 0
set missing {}
foreach name $lines {
    if {$name eq "" || [string match Found* $name]} continue
    if {[has_load $name]} { lappend missing $name } else { incr unloaded }
}
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0] (see $out/annotation.rpt)"
}

# whole design
foreach {name value} [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "no timed path at the $corner corner in $mode" }
    set $name [format %.1f $value]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

# paths across the partition boundary
set boundary [get_pins -of_objects [get_cells $partitions]]
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/crossing_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $out/crossing_hold.rpt

# top-level buses
# A path's pins run from its end back to the clock source. The launch point is the last clock
# pin before the data leaves the clock network, or the input port.
proc launch_pin {path} {
    set launch ""
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} {
            if {$launch eq ""} { set launch $pin }
            break
        }
        set launch $pin
    }
    return [get_full_name $launch]
}

proc worst {min_max args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $min_max {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::format_time [$path_end slack] 1]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [launch_pin [$path_end path]] [get_full_name [$path_end pin]]]
        }
    }
    if {$found eq ""} { return {- - -} }
    return $found
}

set ports {
    samples -from {smp_valid smp_data[*]}
    coefficient_stream -from {coef_tvalid coef_tdata[*] coef_tlast}
    coef_tready -to coef_tready
    probe_port -to {probe_valid probe_data[*]}
}
set copies {
    sample_broadcast {smp_valid smp_data[*]}
    coefficient_broadcast {coef_valid coef_slot[*] coef_data[*] coef_update}
    configuration {cfg_valid cfg_addr[*] cfg_data[*]}
    partial_sums {psum_valid psum_data[*]}
    core_reset {rst_n}
    probe_feedthrough {probe_in[*]}
    scan {scan_in[*] scan_out[*]}
}

set rows {}
foreach {bus direction names} $ports {
    set objects [get_ports $names]
    lappend rows [list $bus - {*}[worst max $direction $objects] {*}[worst min $direction $objects]]
}
foreach {bus pins} $copies {
    foreach name $partitions {
        set through [get_pins -quiet [lmap pin $pins { string cat $name / $pin }]]
        if {$through eq ""} { fail "$name has no pins $pins" }
        lappend rows [list $bus $name {*}[worst max -through $through] {*}[worst min -through $through]]
    }
}
set report [open $out/buses.rpt w]
puts $report [format "%-22s %-13s %9s %9s  %s" bus copy setup hold "worst setup path"]
foreach row $rows {
    lassign $row bus copy setup start end hold
    puts $report [format "%-22s %-13s %9s %9s  %s -> %s" $bus $copy $setup $hold $start $end]
}
close $report

# worst endpoint at each level, to compare with each level's own sign-off
set levels {}
foreach min_max {max min} {
    set top_slack -
    set partition_slack -
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set inside [string match u_partition* [get_full_name [$path_end pin]]]
        set slack [sta::format_time [$path_end slack] 1]
        if {$inside && $partition_slack eq "-"} { set partition_slack $slack }
        if {!$inside && $top_slack eq "-"} { set top_slack $slack }
        if {$top_slack ne "-" && $partition_slack ne "-"} break
    }
    lappend levels $min_max $top_slack $partition_slack
}

# summary
set violated [expr {$setup_wns < 0 || $hold_wns < 0}]
set report [open $out/summary.rpt w]
puts $report "mode $mode, corner $corner"
foreach path $inputs {
    if {[string match *.lib* $path]} continue
    puts $report "input $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}
puts $report "annotation [llength $missing] loaded nets without parasitics, $unloaded drivers without a load"
puts $report "setup_wns_ps $setup_wns"
puts $report "setup_tns_ps $setup_tns"
puts $report "hold_wns_ps $hold_wns"
puts $report "hold_tns_ps $hold_tns"
# Port budgets count from this mean, taken over the registers of both levels.
foreach clock {clk reg_clk} {
    puts $report "mean_arrival_${clock}_ps [format %.1f [mean_clock_arrival $clock]]"
}
foreach {min_max top_slack partition_slack} $levels {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    puts $report "${check}_top_endpoints_ps $top_slack"
    puts $report "${check}_partition_endpoints_ps $partition_slack"
}
puts $report "flat_timing: [expr {$violated ? "VIOLATED" : "MET"}]"
close $report
puts "flat_timing: $mode $corner setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns"
