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
read_db $build/groute/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# The spares' ties and scan links stay on M2 and M3, which a metal-only ECO may change. The
# request is a procedure of the flow's hooks, and the stage stops without it.
if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set: the spare nets cannot be held to $eco_layers" }
source $::env(FLOW_HOOKS)
hold_spare_nets $eco_layers

# detailed route
set out $build/route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# pin edge bars off again
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# reports
report_wire_length -summary > $out/wire_length.rpt
write_db $out/route.odb
