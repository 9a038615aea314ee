source [file join [file dirname [info script]] settings.tcl]

# one corner per session
# With several corners loaded, every view would get the slow corner's clock to output, which
# hides hold at the chip level. PARTITION_LIB names the partition's view of this corner.
set corner $::env(CORNER)
foreach lef $lefs { read_lef $lef }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty $lib }
read_db $build/final/final.odb
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $::env(VIEW_DIR)
file mkdir $out
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
