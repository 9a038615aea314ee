source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/pdn/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# scan flops
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "swapped [swap_scan_flops $scan_enable] flops to scan flops"
stitch_scan_chains [scan_flops] $scan_chains

# port buffers
# buffer_ports passes over the feedthrough, whose nets join two ports, and
# over the inputs under case analysis, so these get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer_cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set feedthrough {}
foreach port [get_ports probe_in*] {
    set bit [regsub {probe_in\[(\d+)\]} [get_full_name $port] {\1}]
    set west [insert_buffer -buffer_cell $port_buffer_cell -net probe_in\[$bit\] \
        -buffer_name probe_in_buffer_$bit -net_name probe_through_$bit]
    set through [get_nets -of_objects [get_pins -of_objects $west -filter "direction == output"]]
    set east [insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name $through] \
        -buffer_name probe_out_buffer_$bit -net_name probe_out_net_$bit]
    lappend feedthrough [list [get_full_name $west] probe_in\[$bit\]] [list [get_full_name $east] probe_out\[$bit\]]
}
global_connect

# feedthrough buffers
# Each probe buffer is held in the row of its pin, beside the edge, so that
# the probe word crosses the block as one straight wire on M5 and M6. They
# are let go for legalization only.
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set taken {}
foreach pair $feedthrough {
    lassign $pair buffer_name port_name
    set buffer [$block findInst $buffer_name]
    set width [[$buffer getMaster] getWidth]
    set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set row [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height}]
    set side [expr {[string match probe_in* $port_name] ? "west" : "east"}]
    set slot [expr {[dict exists $taken $side,$row] ? [dict get $taken $side,$row] : 0}]
    dict set taken $side,$row [expr {$slot + 1}]
    set offset [expr {4 * $site_width + $slot * ($width + 2 * $site_width)}]
    if {$side eq "west"} {
        set x [expr {[$core xMin] + $offset}]
    } else {
        set x [expr {[$core xMax] - $offset - $width}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    }
    $buffer setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $buffer setPlacementStatus FIRM
}

# first placement, then chains by location
global_placement -density $place_density
stitch_scan_chains [flops_by_location $scan_band] $scan_chains

# timing-driven placement
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)

# spare groups, once the registers have their places
insert_spare_groups $spare_cover $spare_edge_keepout
global_connect
foreach pair $feedthrough { [$block findInst [lindex $pair 0]] setPlacementStatus PLACED }
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set out $build/place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
