source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. gated_branches.tcl]
source [file join [file dirname [info script]] clock_calibration.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-M7
if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set: the spare nets cannot be held to $eco_layers" }
source $::env(FLOW_HOOKS)
hold_spare_nets $eco_layers
set block [ord::get_db_block]
set out $build/trim

# gated groups on the extracted routes
# The tree's sizes are chosen on the global routes, whose scaled capacitance still leaves a group
# a few ps off where extraction puts it. A group beyond clock_trim_window of the top's ungated
# mean gets its leaf buffer resized on the extracted wires, to the size nearest that mean among
# those no wider than the cell, so that every cell keeps its place.
proc gated_leaves {clock_net} {
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    set leaves {}
    dict for {gate sinks} $gates {
        if {![llength $sinks] || [group_aim $sinks] != 0.0} continue
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clk_cluster_* [$inst getName]]} {
                lappend leaves [list $gate $inst $sinks]
            }
        }
    }
    list [mean_arrival $free_sinks] $leaves
}

proc report_groups {clock_net path} {
    lassign [gated_leaves $clock_net] ungated leaves
    set report [open $path w]
    puts $report [format "ungated mean %.1f ps" $ungated]
    puts $report [format "%-44s %-24s %-20s %5s %8s" gate leaf cell sinks offset]
    foreach leaf $leaves {
        lassign $leaf gate inst sinks
        puts $report [format "%-44s %-24s %-20s %5d %+8.1f" [$gate getName] [$inst getName] [[$inst getMaster] getName] \
            [llength $sinks] [expr {[mean_arrival $sinks] - $ungated}]]
    }
    close $report
}

# The timer sees the extraction only once it is read back.
proc extracted {path} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $path
    read_spef $path
}

proc narrower_sizes {inst sizes} {
    set width [[$inst getMaster] getWidth]
    set narrower {}
    foreach size $sizes {
        if {[[[ord::get_db] findMaster $size] getWidth] <= $width} { lappend narrower $size }
    }
    return $narrower
}

set clock_net [[$block findBTerm clk] getNet]
extracted $out/before.spef
report_groups $clock_net $out/groups_before.rpt

lassign [gated_leaves $clock_net] ungated leaves
set resized {}
foreach leaf $leaves {
    lassign $leaf gate inst sinks
    set offset [expr {[mean_arrival $sinks] - $ungated}]
    if {abs($offset) <= $clock_trim_window} continue
    set original [[$inst getMaster] getName]
    lassign [best_size $inst [narrower_sizes $inst $cluster_cells] $sinks $ungated] size after
    puts [format "clock trim: %s behind %s %+.1f ps, %s to %s, %+.1f ps" [$inst getName] [$gate getName] $offset $original $size $after]
    if {$size ne $original} { lappend resized $inst }
}

# taps that feed gated groups alone
# A leaf too weak for its slew limit at a slower size leaves its group early, so a tap whose
# every load is a gate, with a group beyond the window, is resized the same way for its groups.
lassign [gated_leaves $clock_net] ungated leaves
foreach tap [$block getInsts] {
    if {![string match clk_tap_* [$tap getName]]} continue
    set loads [driven_sinks $tap Y]
    set gated_only 1
    foreach iterm $loads {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated_only 0 }
    }
    if {!$gated_only} continue
    set sinks {}
    set beyond 0
    foreach leaf $leaves {
        lassign $leaf gate inst group
        if {[lsearch -exact [lmap iterm $loads { $iterm getInst }] $gate] < 0} continue
        lappend sinks {*}$group
        if {abs([mean_arrival $group] - $ungated) > $clock_trim_window} { set beyond 1 }
    }
    if {!$beyond} continue
    set original [[$tap getMaster] getName]
    set offset [expr {[mean_arrival $sinks] - $ungated}]
    lassign [best_size $tap [narrower_sizes $tap $tap_cells] $sinks $ungated] size after
    puts [format "clock trim: %s, %d gated sinks %+.1f ps, %s to %s, %+.1f ps" [$tap getName] [llength $sinks] $offset $original $size $after]
    if {$size ne $original} { lappend resized $tap }
}

# routes of the resized cells
# Their pins moved, so the nets on them are routed again and every other wire stays.
if {[llength $resized]} {
    global_route -start_incremental
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    extracted $out/after.spef
}
puts "clock trim: [llength $resized] clock cells resized"
report_groups $clock_net $out/groups_after.rpt

write_db $out/trim.odb
