source [file join [file dirname [info script]] settings.tcl]

# one mode, both corners, extracted wires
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

set out $build/timing/$mode
file mkdir $out
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 >> $out/summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# table gates and tables
# The gates' enables, the tables' inputs and their read data, worst of each.
set gate_enables [get_pins -quiet *u_table.u_gate.u_cell/ENA]
set tables [get_cells -quiet *u_table.u_macro]
if {[llength $gate_enables] != 3 || [llength $tables] != 3} {
    error "found [llength $gate_enables] table gate enables and [llength $tables] tables, expected 3 and 3"
}
set report $out/tables.rpt
file delete $report
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -scenes $corner -to $gate_enables -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end >> $report
        report_checks -path_delay $delay -scenes $corner -to $tables -group_path_count 3 -digits 1 -format end >> $report
        report_checks -path_delay $delay -scenes $corner -from $tables -group_path_count 3 -digits 1 -format end >> $report
    }
}
report_checks -path_delay max -scenes slow -to $gate_enables -digits 1 >> $report
