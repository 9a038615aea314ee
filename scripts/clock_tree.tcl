set corner $::env(CORNER)
set top $::env(TOP)
set partitions $::env(PARTITIONS)
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]
file delete $report_path

proc fail {text} {
    puts "clock_tree: FAIL, $text"
    exit 1
}

# inputs
set libs $::env(LIBS)
set sdc constraints/${top}_func.sdc
set inputs [concat $libs $sdc $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if {[llength $partitions]} {
    lappend inputs $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} { fail "missing $path" }
}

# netlists
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
if {[llength $partitions]} { read_verilog $::env(PARTITION_NETLIST) }
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} { fail "$top does not link" }
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "cluster_partition"} {
        fail "$name is not linked to the partition's netlist"
    }
}

# parasitics
# Read again after the SDC, whose arrival queries leave reduced wire models behind.
proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach name $partitions { read_spef -path $name $::env(PARTITION_SPEF) }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# annotation
# Drivers whose net reaches no other pin or port have no wires, and are the only ones allowed
# without parasitics.
proc has_load {name} {
    set objects [get_pins -quiet $name]
    if {$objects eq ""} { set objects [get_ports -quiet $name] }
    if {$objects eq ""} { return 1 }
    set net [get_nets -quiet -of_objects $objects]
    if {$net eq ""} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[has_load $name]} { lappend missing $name }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# sinks by group
# A sink's insertion delay is the arrival of the rising clock edge at its clock pin, midway
# between the early and the late arrival, as the port budgets take it.
if {[llength $partitions]} {
    set groups [list all "top registers" {*}[lmap name $partitions { string cat "$name registers" }] \
        "partition SRAMs" "top tables"]
} else {
    set groups [list all registers SRAMs]
}

proc group_of {pin} {
    global partitions
    set cell [get_property $pin instance]
    set macro [string match fake* [get_property $cell ref_name]]
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {![llength $partitions]} { return [expr {$macro ? "SRAMs" : "registers"}] }
    if {$owner in $partitions} { return [expr {$macro ? "partition SRAMs" : "$owner registers"}] }
    return [expr {$macro ? "top tables" : "top registers"}]
}

# The macros' timing views ignore clock slew, so their gated clocks are held to the
# sign-off limit on register clock pins here.
set macro_slew_limit [expr {[info exists ::env(MACRO_CLOCK_SLEW_PS)] ? $::env(MACRO_CLOCK_SLEW_PS) : 60.0}]

set rows {}
set clock_arrivals {}
foreach clock_name {clk reg_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        if {[llength $partitions]} { fail "no clock $clock_name in $sdc" }
        continue
    }
    set edge [sta::format_time [lindex [[lindex $clock 0] waveform] 0] 3]
    set arrivals [dict create]
    set slews [dict create]
    foreach group $groups {
        dict set arrivals $group {}
        dict set slews $group 0.0
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2 - $edge}]
        if {$clock_name eq "clk"} { lappend clock_arrivals $pin $arrival }
        dict lappend arrivals all $arrival
        dict lappend arrivals [group_of $pin] $arrival
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} { fail "no clock slew at [get_full_name $pin]" }
        foreach group [list all [group_of $pin]] {
            if {$slew > [dict get $slews $group]} { dict set slews $group $slew }
        }
    }
    foreach group $groups {
        set times [dict get $arrivals $group]
        set required [expr {$clock_name eq "clk" || $group in {all "top registers"}}]
        if {![llength $times]} {
            if {$required} { fail "$clock_name reaches no sink in the group $group" }
            lappend rows [list $clock_name $group 0 - - - - -]
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set slew [dict get $slews $group]
        lappend rows [list $clock_name $group [llength $times] {*}[lmap value [list $low $mean $high [expr {$high - $low}] $slew] {
            format %.1f $value
        }]]
        if {[string match *SRAMs $group] || $group eq "top tables"} {
            if {$slew > $macro_slew_limit} {
                fail "$clock_name reaches the group $group with [format %.1f $slew] ps of slew, above $macro_slew_limit ps"
            }
        }
    }
}

# gated groups
# Each clock gate's sinks are held against the mean of the ungated registers of the same level,
# the partition copy or the top: a register group within GATED_OFFSET_PS of it, a macro group no
# later than GATED_OFFSET_PS after it and no earlier than GATED_OFFSET_PS before its aim
# MACRO_CLOCK_AIM_PS, because a macro's tight check is hold into it.
set offset_limit [expr {[info exists ::env(GATED_OFFSET_PS)] ? $::env(GATED_OFFSET_PS) : 10.0}]
set macro_aim [expr {[info exists ::env(MACRO_CLOCK_AIM_PS)] ? $::env(MACRO_CLOCK_AIM_PS) : -10.0}]

proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $candidate is_hierarchical]} { return $candidate }
    }
    return ""
}

# the clock gate that a sink's clock passes, or an empty string for the free tree
proc gate_of {pin} {
    global gate_cache
    set net [get_full_name [get_nets -quiet -of_objects $pin]]
    if {[info exists gate_cache($net)]} { return $gate_cache($net) }
    set driver [clock_driver $pin]
    set gate ""
    if {$driver ne ""} {
        set cell [get_property $driver instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set gate [get_full_name $cell]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set gate [gate_of [get_pins [get_full_name $cell]/A]]
        }
    }
    set gate_cache($net) $gate
    return $gate
}

proc level_of {pin} {
    global partitions top
    set owner [lindex [split [get_full_name $pin] /] 0]
    expr {$owner in $partitions ? $owner : $top}
}

set ungated {}
set gated {}
set macro_groups {}
foreach {pin arrival} $clock_arrivals {
    set level [level_of $pin]
    set gate [gate_of $pin]
    set macro [string match fake* [get_property [get_property $pin instance] ref_name]]
    if {$gate ne ""} {
        dict lappend gated [list $level $gate] $arrival
        if {$macro} { dict set macro_groups [list $level $gate] 1 }
    } elseif {!$macro} {
        dict lappend ungated $level $arrival
    }
}
set gated_rows {}
set worst_offset 0.0
dict for {key times} $gated {
    lassign $key level gate
    if {![dict exists $ungated $level]} { fail "no ungated register at the level $level" }
    set reference [dict get $ungated $level]
    set level_mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$mean - $level_mean}]
    set aim [expr {[dict exists $macro_groups $key] ? $macro_aim : 0.0}]
    set local [lindex [split $gate /] end]
    lappend gated_rows [list $level $local [llength $times] [format %.1f $mean] [format %+.1f $offset] [format %+.1f $aim]]
    set early [expr {$aim - $offset_limit}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    if {$offset > $offset_limit || $offset < $early} {
        fail "the group behind $gate arrives [format %+.1f $offset] ps off the ungated mean of $level, outside [format %+.1f $early] to [format %+.1f $offset_limit] ps"
    }
}
if {![llength $gated_rows]} { fail "clk passes no clock gate" }

# skew among each level's registers, and each copy's registers against the top's ungated mean
set top_skew_limit [expr {[info exists ::env(TOP_SKEW_PS)] ? $::env(TOP_SKEW_PS) : 25.9}]
set partition_skew_limit [expr {[info exists ::env(PARTITION_SKEW_PS)] ? $::env(PARTITION_SKEW_PS) : 19.1}]
set copy_limit [expr {[info exists ::env(PARTITION_OFFSET_PS)] ? $::env(PARTITION_OFFSET_PS) : $offset_limit}]
set top_slew_limit [expr {[info exists ::env(TOP_SLEW_PS)] ? $::env(TOP_SLEW_PS) : 45.0}]
foreach row $rows {
    lassign $row clock_name group count low mean high skew slew
    if {$clock_name ne "clk" || ![string match *registers $group]} continue
    set limit [expr {$group eq "top registers" ? $top_skew_limit : $partition_skew_limit}]
    if {$skew > $limit} { fail "the $group spread over $skew ps, above $limit ps" }
    if {$group eq "top registers" && $slew > $top_slew_limit} {
        fail "the $group see up to $slew ps of slew, above $top_slew_limit ps"
    }
    if {[llength $partitions] && $group ne "top registers"} {
        set reference [dict get $ungated $top]
        set offset [expr {$mean - [tcl::mathop::+ {*}$reference] / [llength $reference]}]
        if {abs($offset) > $copy_limit} {
            fail "the $group arrive [format %+.1f $offset] ps off the ungated mean of $top, outside -$copy_limit to +$copy_limit ps"
        }
    }
}

# scan enable window
# scan_en is held by case analysis in every mode, so its tree is timed here against the tester's
# window: it changes SCAN_EN_FROM_PS after the last clock edge at the ports and must reach every
# scan flop SCAN_EN_SETTLE_PS before the next. Every register's clock must have arrived by then.
set window_from [expr {[info exists ::env(SCAN_EN_FROM_PS)] ? $::env(SCAN_EN_FROM_PS) : 1000.0}]
set window_settle [expr {[info exists ::env(SCAN_EN_SETTLE_PS)] ? $::env(SCAN_EN_SETTLE_PS) : 2000.0}]
set latest_clock [tcl::mathfunc::max {*}[dict values $clock_arrivals]]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks clk] [get_ports scan_en]
set scan_enable_pins [get_pins -quiet -hierarchical */SE -filter "direction == input"]
set scan_flops 0
set latest_enable 0.0
foreach pin $scan_enable_pins {
    if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "scan_en does not reach [get_full_name $pin]"
    }
    incr scan_flops
    if {$arrival > $latest_enable} { set latest_enable $arrival }
}
if {!$scan_flops} { fail "scan_en reaches no scan flop" }
if {$latest_clock > $window_from} {
    fail "a register's clock arrives [format %.1f $latest_clock] ps after the edge, after the scan enable window opens at $window_from ps"
}
if {$latest_enable > $window_settle} {
    fail "scan_en reaches its latest scan flop [format %.1f $latest_enable] ps after it changes, above $window_settle ps"
}

# report
set report [open $report_path w]
if {[llength $partitions]} {
    puts $report "flat, $top with [llength $partitions] copies of cluster_partition, $corner corner"
} else {
    puts $report "$top alone, $corner corner"
}
puts $report "insertion delay in ps: rising edge at each sink's clock pin from the clock port, midway between early and late"
puts $report "slew in ps: the largest rising slew at a sink's clock pin"
foreach path [lrange $inputs [llength $libs] end] {
    puts $report "input $path"
}
puts $report [format "%-8s %-24s %6s %8s %8s %8s %8s %8s" clock group sinks min mean max skew slew]
foreach row $rows {
    puts $report [format "%-8s %-24s %6s %8s %8s %8s %8s %8s" {*}$row]
}
puts $report ""
puts $report "gated groups against the ungated registers of their level, clk"
dict for {level times} $ungated {
    puts $report [format "ungated %-16s %6d sinks, mean %.1f ps" $level [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
puts $report [format "%-14s %-58s %6s %8s %8s %8s" level gate sinks mean offset aim]
foreach row [lsort -index 1 $gated_rows] {
    puts $report [format "%-14s %-58s %6s %8s %8s %8s" {*}$row]
}
puts $report [format "largest offset from the ungated mean %+.1f ps, limit %.1f ps (a macro group down to %.1f ps)" $worst_offset $offset_limit [expr {$macro_aim - $offset_limit}]]
puts $report ""
puts $report [format "scan_en reaches %d scan flops, the latest %.1f ps after the port (window %.1f ps)" $scan_flops $latest_enable $window_settle]
puts $report [format "latest clock arrival at a register %.1f ps (window opens %.1f ps after the edge)" $latest_clock $window_from]
close $report
puts "clock_tree: $top $corner, [llength $rows] groups and [llength $gated_rows] gated groups measured"
