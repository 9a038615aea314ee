source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/trim/trim.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set out $build/final

# row fill
# Plain fillers of each threshold voltage, so that every row keeps its implant. Decap cells
# added after routing can break the spacing to wires on M1.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $out/drc.rpt

# database, DEF and netlist
# These are written ahead of the extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $out/final.v
write_sdc $out/final.sdc

# parasitics
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

report_design_area > $out/area.rpt
report_wire_length -summary > $out/wire_length.rpt
