source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/route/route.odb

# fill
# Each gap takes filler of the flavour beside it, so that every implant
# runs through without a notch.
set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# final database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
set out $build/final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/final.v

# parasitics
# The kit has one set of extraction rules, so the one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# reports
report_wire_length -summary > $out/wire_length.rpt
report_design_area > $out/area.rpt
