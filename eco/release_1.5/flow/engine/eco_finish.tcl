source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $build/final/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set out $build/final

check_placement
drt::check_drc -output_file $out/drc.rpt

# database, netlist and constraints
write_db $out/final.odb
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $out/final.v
write_sdc $out/final.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# the patch's paths at the slow corner
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -digits 1 > $out/patch_setup.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -digits 1 > $out/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
report_wire_length -summary > $out/wire_length.rpt
