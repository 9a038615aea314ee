source [file join [file dirname [info script]] settings.tcl]

# libraries at both corners
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)] { read_liberty -corner fast $lib }
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scene_slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)]
set scene_fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)]
source [file join [file dirname [info script]] .. scenes.tcl]
source $platform/setRC.tcl
set_dont_use $dont_use

# routing layers
# Signals route on M2 to M7 with pin access on M1. Over the partitions only M7 is free, because
# their abstracts block M1 to M6 across the whole outline.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.1

# The spares' ties and scan links stay on M2 and M3, which a metal-only ECO may change, where
# the router offers a way to ask it.
if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set: the spare nets cannot be held to $eco_layers" }
source $::env(FLOW_HOOKS)
hold_spare_nets $eco_layers

set out $build/groute
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# the clock tree's sizes again on the global routes
# The placement estimate reads the trunk's long wires on M5, where the router puts many of them
# on M6 and M7. The delay line stays as the tree stage made it, because the global-route
# estimate read the partitions' registers 8 ps earlier against the top's than extraction did,
# and the placement estimate within 1 ps.
source [file join [file dirname [info script]] .. gated_branches.tcl]
source [file join [file dirname [info script]] clock_calibration.tcl]
set ::gated_estimate -global_routing
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
report_gated_branches $clock_net $out/gated_branches_kit_rc.rpt

# The sizes are chosen on wire capacitance scaled to what extraction reads. On the routed 800 ps
# top, extraction gave the clock nets 0.85 (trunk) and 0.75 (leaves) of this estimate's wire
# capacitance, so the long trunk branches to the strip and the west band came 13 to 17 ps early
# against 8 ps at the column, which left the broadcast and probe groups early.
scale_layer_capacitance $clock_capacitance_scale
calibrate_clock_tree $clock_net 4 0
report_gated_branches $clock_net $out/gated_branches.rpt
report_leaf_groups $out/leaf_groups.rpt
source $platform/setRC.tcl
detailed_placement
hold_tree_cells FIRM
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/before_repair.rpt
report_tns -digits 1 >> $out/before_repair.rpt
report_worst_slack -min -digits 1 >> $out/before_repair.rpt
report_tns -min -digits 1 >> $out/before_repair.rpt

# repair on global routes
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
# Hold is padded by 12 ps on the global routes. With the wide gates split, 16 ps left +14.2 ps
# after extraction and 1,380 hold buffers, 12 ps leaves +10.1 ps against the 9.8 ps asked for.
repair_timing -hold -hold_margin $hold_margin {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_scenes $out/modes.rpt

write_db $out/groute.odb
write_guides $out/route.guide
