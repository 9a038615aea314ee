source [file join [file dirname [info script]] settings.tcl]

# one mode and one corner per session, as sign-off times them
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lef $lefs { read_lef $lef }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $build/final/final.odb
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set out $build/timing/${mode}_$corner
file mkdir $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_clock_skew -digits 1 >> $out/summary.rpt
report_clock_latency -digits 1 >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# macro gates and macros
# The gates' enables, the macros' inputs and their read data, worst of each.
set gate_enables [get_pins -quiet {*u_sram.u_gate.u_cell/ENA *u_regfile.u_read_gate.u_cell/ENA *u_regfile.u_write_gate.u_cell/ENA}]
set macros [get_cells -quiet {*u_sram.u_macro *u_regfile.u_macro}]
if {[llength $gate_enables] != 6 || [llength $macros] != 4} {
    error "found [llength $gate_enables] macro gate enables and [llength $macros] macros, expected 6 and 4"
}
set report $out/macros.rpt
report_checks -path_delay max -to $gate_enables -group_path_count 6 -endpoint_path_count 1 -digits 1 -format end > $report
report_checks -path_delay min -to $gate_enables -group_path_count 6 -endpoint_path_count 1 -digits 1 -format end >> $report
report_checks -path_delay max -to $macros -group_path_count 4 -digits 1 -format end >> $report
report_checks -path_delay min -to $macros -group_path_count 4 -digits 1 -format end >> $report
report_checks -path_delay max -from $macros -group_path_count 4 -digits 1 -format end >> $report
report_checks -path_delay min -from $macros -group_path_count 4 -digits 1 -format end >> $report
report_checks -path_delay max -to [lindex $gate_enables 0] -digits 1 >> $report
