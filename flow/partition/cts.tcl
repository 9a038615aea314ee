source [file join [file dirname [info script]] settings.tcl]

# libraries at both corners
# Setup is repaired at the slow corner and hold at the fast one in the same
# session. The SRAMs have one view, which serves both corners.
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build/place/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# clock wires on M5
# The platform's clock estimate is 51 ohm/um, about three times what the
# tree's wires on M5 have, and it would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# macro gates off the clock net
# The tree builder would treat each gated SRAM clock as a branch of its own and
# balance it coarsely against the flops. The gates are hung on the register
# tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend macro_gates $inst
            break
        }
    }
}
foreach gate $macro_gates { [$gate findITerm CLK] disconnect }
puts "[llength $macro_gates] macro gates off the clock net"

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R -apply_ndr none -max_skew $clock_skew_limit \
    -sink_clustering_max_diameter $sink_cluster_diameter {*}$::env(CTS_ARGS)

# macro gates onto the register tree
# Each gate is fed from the net one level above the leaf nearest to its macro
# clock pin and placed beside that leaf. A BUFx12f beside the pin drives it,
# because the gate alone gave the 25 fF pin up to 108 ps of slew at SS, and
# with the buffer at the leaf the wire to the pin still left 62.7 ps.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# true for a buffer fed from the clock port through buffers alone, not behind a clock gate
proc on_free_tree {inst clock_net} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net eq $clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![on_free_tree $inst $clock_net]} continue
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}

set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $macro_gates {
    set macro_pin ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro_pin $load }
    }
    lassign [pin_centre $macro_pin] x y
    set best ""
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
    }
    set leaf [lindex $best 0]
    set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    $gate swapMaster $macro_gate_master
    [$gate findITerm CLK] connect [[$parent findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lassign [$leaf getLocation] leaf_x leaf_y
    $gate setLocation $leaf_x $leaf_y
    $gate setPlacementStatus PLACED
    set buffer_x [expr {[ord::dbu_to_microns $x] - $macro_halo - 1.0}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] \
        -location [list $buffer_x [ord::dbu_to_microns $y]] -buffer_name macro_clock -net_name macro_clock
    puts "[$gate getName] for [[$macro_pin getInst] getName] [$macro_pin getName], beside [$leaf getName]"
}
global_connect
detailed_placement

# gated groups onto the ungated mean
source [file join [file dirname [info script]] .. gated_branches.tcl]
balance_gated_branches $clock_net $gate_search_radius $gate_tolerance $gate_passes $gate_delay_cell $gate_delay_step $gate_sizes
fit_gated_subtrees $clock_net $subtree_sizes $clock_slew_limit
report_gated_branches $clock_net $build/cts/gated_branches.rpt
detailed_placement

# port budgets against the built tree, every mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scene_slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set scene_fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
source [file join [file dirname [info script]] .. scenes.tcl]
estimate_parasitics -placement

set out $build/cts
report_clock_skew -digits 1 > $out/skew_before_repair.rpt
report_worst_slack -max -digits 1 >> $out/skew_before_repair.rpt
report_worst_slack -min -digits 1 >> $out/skew_before_repair.rpt

# setup at the slow corner, hold at both, in every mode
# Hold is padded to 10 ps more than the constraints ask. Flat timing at the top
# can read hold inside the block 4 to 6 ps worse than the block alone, and a
# 5 ps pad left +6.6 ps after extraction in release 1.3.
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin $hold_margin {*}$::env(REPAIR_TIMING_ARGS)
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
