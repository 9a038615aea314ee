source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. partition scan.tcl]
source [file join [file dirname [info script]] bands.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/netlist.v
link_design $design
read_sdc $::env(SDC_FILE)

# outline from the partition abstract
set block [ord::get_db_block]
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc snap {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $table_master] table_width table_height
set table_block [expr {2 * $table_width + $column_gap}]
set spine [expr {$west_band + $table_block + $east_band}]
set die_width [snap [expr {2 * $partition_width + $spine + $east_strip}] 0.054]
set die_height [snap [expr {2 * $partition_height + $partition_channel}] 0.27]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# partitions
# The west pair is mirrored so that every inner edge faces the spine.
set north_y [expr {$partition_height + $partition_channel}]
set east_x [expr {$partition_width + $spine}]
foreach {name x y orientation} [list \
        u_partition0 0 $north_y MY \
        u_partition1 0 0 MY \
        u_partition2 $east_x $north_y R0 \
        u_partition3 $east_x 0 R0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# cluster tables
# Tables 0 and 1 face the west band, where the stream is packed and written, and stand north
# and south of the west channel's mouth. Table 2 faces the east band and the east pair. The
# macro has its address and control pins at one end of its pin edge, so table 0 is flipped
# north to south and all three tables take their addresses at the mouth, next to the stream
# logic and the broadcast sequencer.
set tables [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} continue
    $inst getName
}]]
if {[llength $tables] != 3} { error "three cluster tables expected, [llength $tables] found" }
set west_column [expr {$partition_width + $west_band}]
set east_column [expr {$partition_width + $west_band + $table_block - $table_width}]
set mouth [expr {$partition_height + $partition_channel / 2}]
set north_table [snap [expr {$north_y + ($partition_height - $table_height) / 2}] 0.27]
set south_table [snap [expr {2 * $mouth - $north_table - $table_height}] 0.27]
foreach name $tables {x y orientation} [list \
        $west_column $north_table MX \
        $west_column $south_table R0 \
        $east_column $south_table MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
# The reset synchronizers' first stages keep their asynchronous clear and stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
puts "swapped [swap_scan_flops $scan_enable] flops to scan flops"

set spine_west $partition_width
set spine_east [expr {$partition_width + $spine}]

# probe word pins
# Each bit leaves on the row of the east partition's feedthrough pin that carries it, so the
# output register and port buffer stand in line between the two.
proc pin_y {inst_name pin_name} {
    set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set bit 0} {$bit < 512} {incr bit} {
    set source [expr {$bit < 256 ? "u_partition2" : "u_partition3"}]
    set y [pin_y $source "probe_out\[[expr {$bit % 256}]\]"]
    place_pin -pin_name "probe_data\[$bit\]" -layer M6 -location [list $die_width $y] -force_to_die_boundary
}
place_pin -pin_name probe_valid -layer M6 -location [list $die_width [pin_y u_partition2 {probe_out[256]}]] \
    -force_to_die_boundary

# other pins by edge
set_io_pin_constraint -region "left:[expr {$partition_height + 0.5}]-[expr {$north_y - 0.5}]" \
    -pin_names [get_ports {smp_* coef_*}]
set_io_pin_constraint -region "top:$east_column-$spine_east" -pin_names [get_ports reg_*]
set_io_pin_constraint -region "bottom:$west_column-[expr {$spine_east - $east_band}]" \
    -pin_names [get_ports {clk scan_en test_mode scan_in[8] scan_in[9] scan_in[10] scan_out[8] scan_out[10]}]
# The chains of each partition enter and leave under the band that faces it, where their
# repeaters can stand in line with the band.
set_io_pin_constraint -region "bottom:[expr {$spine_west + 0.5}]-[expr {$west_column - 0.5}]" \
    -pin_names [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_io_pin_constraint -region "bottom:[expr {$spine_east - $east_band + 6.5}]-[expr {$spine_east - 0.5}]" \
    -pin_names [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# chain 9 ends in the east strip, at the foot of which its output leaves
set_io_pin_constraint -region "bottom:[expr {$die_width - $east_strip + 1.0}]-$die_width" \
    -pin_names [get_ports {scan_out[9]}]
# rst_n forces coef_tready (west channel) and probe_valid (north-east corner) low within one
# period less their output delays. It enters at the foot of the east band, where the two
# margins come out about equal.
set reset_x [expr {$spine_east - $east_band}]
set_io_pin_constraint -region "bottom:$reset_x-[expr {$reset_x + 6.0}]" -pin_names [get_ports rst_n]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# spine bands
# Each band is a fence for the registers of the units named for it and for the gates that serve
# them alone. Cells outside the bands keep out of them. The west band is split at the mouth, so
# that each table's lane registers stand by its read pins and each west partition's broadcast
# register by its pins. The sequencer of the broadcast stands in the mouth between the columns,
# about equally far from the four partitions' broadcast registers whose multiplexers it selects.
lassign $tables north_west_table south_west_table east_table
set east_band_west [expr {$spine_east - $east_band}]
band west_north [list $spine_west $mouth $west_column $die_height] \
    {{u_coef_broadcast.lane 0 127} {u_coef_broadcast.coef_data 0 31}} \
    [list u_partition0 $north_west_table]
band west_south [list $spine_west 0 $west_column $mouth] \
    {u_sample_input u_coef_stream {u_coef_broadcast.lane 128 255} {u_coef_broadcast.coef_data 32 63}} \
    [list u_partition0 u_partition1 $north_west_table $south_west_table]
band east_band [list $east_band_west 0 $spine_east $die_height] \
    {u_probe_combine {u_coef_broadcast.lane 256 383} {u_coef_broadcast.coef_data 64 127}} \
    [list u_partition2 u_partition3 $east_table]
band register_block [list $east_column $mouth $east_band_west $die_height] \
    {u_register_port u_register_file u_port_reset} {}
set table_top [expr {$south_table + $table_height + $macro_halo}]
band broadcast_sequencer [list $west_column $table_top $east_band_west $mouth] {u_coef_broadcast} {}
band east_strip [list [expr {$die_width - $east_strip}] 0 $die_width $die_height] {u_probe_output} {}
foreach group [$block getGroups] { claim_gates [$group getName] }

write_db $build/floorplan/floorplan.odb
