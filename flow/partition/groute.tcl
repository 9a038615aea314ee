source [file join [file dirname [info script]] settings.tcl]

# libraries at both corners
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scene_slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set scene_fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
source [file join [file dirname [info script]] .. scenes.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# routing layers
# Signals and clocks stay on M2 to M6, as the partition's limits ask. M1
# carries the rails and pin shapes only.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The spares' ties and scan links stay on M2 and M3, which a metal-only ECO may change. The
# request is a procedure of the flow's hooks, and the stage stops without it.
if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set: the spare nets cannot be held to $eco_layers" }
source $::env(FLOW_HOOKS)
hold_spare_nets $eco_layers

# SRAM pin edges
# The SRAM pins sit 0.144 um apart on M4 at the west edge, and the macro's own
# supply bars start 0.048 um inside it. Left to itself the router enters some
# pins with a V4 just inside the macro, which shorts to a bar, and where such a
# pin also lies under an M6 strap pair it found no other way in. M5 is
# therefore barred over the first 0.12 um of each pin edge until the detailed
# route has ended, which leaves only the entries from outside the macro.
set m5 [[[ord::get_db] getTech] findLayer M5]
set edge [ord::microns_to_dbu 0.12]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge}] [$box yMax]
}

set out $build/groute
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/before_repair.rpt
report_tns -digits 1 >> $out/before_repair.rpt
report_worst_slack -min -digits 1 >> $out/before_repair.rpt
report_tns -min -digits 1 >> $out/before_repair.rpt

# gated groups again on the global routes
# The tree stage balances them on the placement estimate, after which extraction of the 800 ps
# layout read the register groups 2.4 ps later on average and the late ones up to 7 ps later.
# Here the clock nets' wire capacitance is scaled to what extraction reads, 0.76 of this
# estimate on that layout's clock nets.
source [file join [file dirname [info script]] .. gated_branches.tcl]
set ::gated_estimate -global_routing
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
report_gated_branches $clock_net $out/gated_branches_kit_rc.rpt
scale_layer_capacitance $clock_capacitance_scale
balance_gated_branches $clock_net $gate_search_radius $gate_tolerance $gate_passes $gate_delay_cell $gate_delay_step $gate_sizes
fit_gated_subtrees $clock_net $subtree_sizes $clock_slew_limit
report_gated_branches $clock_net $out/gated_branches.rpt
source $platform/setRC.tcl
detailed_placement
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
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
