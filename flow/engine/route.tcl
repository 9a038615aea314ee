source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/groute/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-M7
if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set: the spare nets cannot be held to $eco_layers" }
source $::env(FLOW_HOOKS)
hold_spare_nets $eco_layers

# detailed route
set out $build/route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

report_wire_length -summary > $out/wire_length.rpt
write_db $out/route.odb
