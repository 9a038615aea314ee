source [file join [file dirname [info script]] settings.tcl]

# the patch's paths in one mode, both corners, extracted wires
set mode $::env(MODE)
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)] { read_liberty -corner fast $lib }
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build/final/final.spef }

set patch [get_nets eco_*]
if {[llength $patch] == 0} { error "no net of the patch in the design" }
set out $build/timing/$mode
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -through $patch -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap} -digits 1 > $out/patch_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -through $patch -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > $out/patch_hold_$corner.rpt
}
file delete $out/patch_electrical.rpt
foreach net $patch {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_full_name $net] >> $out/patch_electrical.rpt
}
