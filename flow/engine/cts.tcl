source [file join [file dirname [info script]] settings.tcl]

# libraries at both corners
# The cluster tables have one view, which serves both corners. The partition has a view for each.
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)] { read_liberty -corner fast $lib }
read_db $build/place/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-M7
set block [ord::get_db_block]

# ports off the straps
# The pins were placed before the grid, and some lie on or beside an M5, M6 or M7 strap of their
# own layer, which the router reports as shorts and spacing faults. Each such pin moves along its
# edge by whole tracks to the nearest place two pitches clear of the straps, since the wide straps
# and their line ends need more than the minimum spacing. Straps that end one track short of a pin
# on the east edge left 38 spacing faults on M6 with one pitch.
proc strap_boxes {block layer} {
    set boxes {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
    }
    return $boxes
}

proc clear_of {box boxes margin} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$u0 < $x1 + $margin && $u1 > $x0 - $margin && $v0 < $y1 + $margin && $v1 > $y0 - $margin} { return 0 }
    }
    return 1
}

# block outlines on the layers that their abstracts obstruct
# A pin moved along the west edge came to rest 0.008 um above a partition's M6 blockage.
proc block_boxes {block layer} {
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    return $boxes
}

set die_box [$block getDieArea]
set straps {}
set blocks {}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![dict exists $straps $layer]} {
                dict set straps $layer [strap_boxes $block $layer]
                dict set blocks $layer [block_boxes $block $layer]
            }
            dict lappend pins $layer [list $bpin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}
set moved 0
dict for {layer entries} $pins {
    set pitch [$layer getPitch]
    set margin [expr {2 * $pitch}]
    set spacing [$layer getSpacing]
    set taken [lmap entry $entries { lindex $entry 1 }]
    foreach entry $entries {
        lassign $entry bpin box
        if {[clear_of $box [dict get $straps $layer] $margin]} continue
        lassign $box x0 y0 x1 y1
        set along_y [expr {$x0 == [$die_box xMin] || $x1 == [$die_box xMax]}]
        set others [lsearch -all -inline -not -exact $taken $box]
        set found ""
        for {set step 1} {$step < 200 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set shift [expr {$sign * $step * $pitch}]
                set candidate [expr {$along_y ? [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
                                              : [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]}]
                if {[clear_of $candidate [dict get $straps $layer] $margin] && [clear_of $candidate $others $spacing]
                    && [clear_of $candidate [dict get $blocks $layer] $margin]} {
                    set found $candidate
                    break
                }
            }
        }
        if {$found eq ""} { error "no place clear of the straps for [[$bpin getBTerm] getName]" }
        odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
        odb::dbBox_create $bpin $layer {*}$found
        set taken [concat $others [list $found]]
        incr moved
    }
}
puts "moved $moved pins off the straps"

# clock wires on M5
# The platform estimates clock wires at about three times the resistance of M5, where the
# trunks run, and the tree would come out deeper than it needs to be.
set_wire_rc -clock -layer M5

# table gates off the tree
# Left on the clock net, each table's gate would head a branch of its own that the builder
# balances only coarsely against the spine's flops. The gates are hung on the flop branch once
# the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set table_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $table_master} {
            dict set table_gates $inst $load
        }
    }
}
dict for {gate pin} $table_gates { [$gate findITerm CLK] disconnect }
puts "[dict size $table_gates] table gates off the clock net"

# bands off
# The bands have served placement. Held through the tree, they keep its buffers out of the east
# strip and the other bands, and the leaves of the strip's 512 flops then stood in the channel
# between the east pair with 150 ps of slew at the far flops. The placed cells keep their places.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# wide gates split by place
# A gate with hundreds of flops heads a subtree several levels deep and is hung high in the tree,
# so paths between its flops and their neighbours share little of the clock path, and the
# derates on the rest cost hold (the word register took 1,018 hold buffers in release 1.3). Each
# such gate is copied, with its enable and test enable, once for every group of flops that lie
# together, so that every copy drives a shallow branch like the slot gates around it.
# The flops are grouped first by the band they stand in, west of, between or east of the table
# columns, then by height, so that no copy serves flops on both sides of a table.
# runs of members sorted along one axis, each with at most size members over at most span,
# a short last run joining the one before it
proc chunks {members axis size span least} {
    set runs {}
    set current {}
    foreach member $members {
        if {[llength $current] && ([llength $current] >= $size || [lindex $member $axis] - [lindex $current 0 $axis] > $span)} {
            lappend runs $current
            set current {}
        }
        lappend current $member
    }
    if {[llength $runs] && [llength $current] < $least} {
        lset runs end [concat [lindex $runs end] $current]
    } else {
        lappend runs $current
    }
    return $runs
}

set table_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} { lappend table_edges [[$inst getBBox] xMax] }
}
# A gate whose flops spread further than gate_split_span along the band is split as well, because
# the gate drives its flops without a buffer between.
set wide_gates {}
set span [ord::microns_to_dbu $gate_split_span]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $table_gates $inst]} continue
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend ys [lindex [$iterm getAvgXY] 2]
    }
    if {[llength $ys] > $gate_split_above || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
        lappend wide_gates $inst
    }
}
foreach gate $wide_gates {
    set net [[$gate findITerm GCLK] getNet]
    set bands {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set band 0
        foreach edge $table_edges { if {$x > $edge} { incr band } }
        dict lappend bands $band [list $iterm $x $y]
    }
    set groups {}
    foreach band [lsort -integer [dict keys $bands]] {
        lappend groups {*}[chunks [lsort -integer -index 2 [dict get $bands $band]] 2 $gate_split_size $span $gate_split_least]
    }
    set index 0
    foreach members $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts "[$gate getName] split into [llength $groups] gates by band and height"
}
global_connect
detailed_placement

# clock trees
# clk gets the designed tree, and the builder builds the tree of reg_clk alone.
source [file join [file dirname [info script]] .. gated_branches.tcl]
source [file join [file dirname [info script]] clock_calibration.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
global_connect
detailed_placement
hold_tree_cells FIRM
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -clk_nets [[[$block findBTerm reg_clk] getNet] getName] -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_R -max_skew $clock_skew_limit -apply_ndr none

# port buffers
# Sign-off asks for a buffer at every switching port. Repair at placement left reg_rst_n on an
# AND gate beside its slew buffer, so an input that meets anything but one buffer gets one, and
# the buffers at the ports are kept from later repairs.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$port getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0} continue
    regsub -all {\W} [$port getName] _ name
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name ${name}_port -net_name ${name}_buffered
    puts "buffered [$port getName]"
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# tap and leaf sizes and the delay line on the placement estimate
calibrate_clock_tree $clock_net 4 1
report_gated_branches $clock_net $build/cts/gated_branches.rpt
report_leaf_groups $build/cts/leaf_groups.rpt
detailed_placement
hold_tree_cells FIRM

# port budgets against the built tree, every mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scene_slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)]
set scene_fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)]
source [file join [file dirname [info script]] .. scenes.tcl]
estimate_parasitics -placement

set out $build/cts
report_clock_skew -digits 1 > $out/skew_before_repair.rpt
report_worst_slack -max -digits 1 >> $out/skew_before_repair.rpt
report_worst_slack -min -digits 1 >> $out/skew_before_repair.rpt

# setup at the slow corner, hold at both, in every mode
# The placement estimate puts the tree about 80 ps earlier than extraction, so hold is only
# repaired where it fails here and padded once, on the global routes.
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement
estimate_parasitics -placement

# reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 >> $out/summary.rpt
    report_clock_latency -scenes $corner -digits 1 >> $out/summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_scenes $out/modes.rpt

write_db $out/cts.odb
