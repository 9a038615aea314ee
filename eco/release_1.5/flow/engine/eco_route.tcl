source [file join [file dirname [info script]] settings.tcl]

# the changed nets alone, every other net held as a special net
foreach lef $lefs { read_lef $lef }
read_def $::env(ECO_SCRATCH)
set_routing_layers -signal $eco_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] -top_routing_layer [lindex [split $eco_layers -] end] \
    -output_drc $build/final/drc_scratch.rpt -verbose 1
write_def $::env(ECO_SCRATCH_ROUTED)
