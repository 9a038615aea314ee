source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/netlist.v
link_design $design
read_sdc $::env(SDC_FILE)

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro columns
# Both columns stand in R0 with their pins on the west edge, facing the
# datapath. The delay line keeps a strip of tapped rows to the east for the
# feedthrough's output buffers, and the weight store leaves a channel for the
# delay line's pin wires, which climb to M5 and M6 to pass over it.
proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc place_column {names left middle gap} {
    set block [ord::get_db_block]
    set height [[[$block findInst [lindex $names 0]] getMaster] getHeight]
    set height [ord::dbu_to_microns $height]
    set y [expr {$middle + ([llength $names] * $height + ([llength $names] - 1) * $gap) / 2.0}]
    foreach name $names {
        set y [expr {$y - $height}]
        place_macro -macro_name $name -location [list $left [snap $y 0.27]] -orientation R0
        set y [expr {$y - $gap}]
    }
}

set core_right [expr {$core_margin + $core_width}]
set core_middle [expr {$core_margin + $core_height / 2.0}]
set delay_lines [macros_of $delay_line_macro]
set weights [macros_of $weight_macro]
set delay_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $delay_lines 0]] getMaster] getWidth]]
set weight_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $weights 0]] getMaster] getWidth]]
set delay_left [snap [expr {$core_right - $outer_strip - $delay_width}] $site_width]
set weight_left [snap [expr {$delay_left - $macro_channel - $weight_width}] $site_width]
place_column $delay_lines $delay_left $core_middle [expr {2 * $macro_halo}]
place_column $weights $weight_left $core_middle [expr {2 * $macro_halo}]
foreach name [concat $delay_lines $weights] {
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}
if {$weight_left < $core_margin + $core_width / 2.0} {
    puts "Warning: the weight column starts [format %.2f $weight_left] um from the west edge, inside the inner half"
}

# rows around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface
# The west edge faces the spine. Interface pins sit on M4 in groups, north to
# south, with clk and rst_n at the middle of the edge. The feedthrough uses M6
# on both edges, each probe_out pin level with its probe_in pin.
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_edge {names layer x top pitch} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    return $y
}

set die_middle [expr {$die_height / 2.0}]
set north [port_bits {cfg_valid cfg_addr[*] cfg_data[*] coef_valid coef_slot[*] coef_data[*] coef_update}]
set south [port_bits {smp_valid smp_data[*] psum_valid psum_data[*] scan_en test_mode scan_in[*] scan_out[*]}]
set group_top [expr {$die_middle + $pin_pitch_m4 * ([llength $north] + 2)}]
place_edge $north M4 0 $group_top $pin_pitch_m4
place_edge {clk rst_n} M4 0 [expr {$die_middle + $pin_pitch_m4 / 2.0}] $pin_pitch_m4
place_edge $south M4 0 [expr {$die_middle - 2.5 * $pin_pitch_m4}] $pin_pitch_m4

set probes_in [port_bits {probe_in[*]}]
set probes_out [port_bits {probe_out[*]}]
set probe_pitch [expr {$probe_pin_span * $die_height / [llength $probes_in]}]
set probe_bottom [expr {$die_middle - $probe_pitch * ([llength $probes_in] - 1) / 2.0}]
foreach in_name $probes_in out_name $probes_out {
    place_pin -pin_name $in_name -layer M6 -location [list 0 $probe_bottom] -force_to_die_boundary
    place_pin -pin_name $out_name -layer M6 -location [list $die_width $probe_bottom] -force_to_die_boundary
    set probe_bottom [expr {$probe_bottom + $probe_pitch}]
}

# utilization with scan flops, taps and feedthrough buffers
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [ord::dbu_to_microns [$twin getWidth]] * 0.27 - $area}]
    }
}
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_area [expr {2 * [llength $probes_in] * [ord::dbu_to_microns [$buffer_master getWidth]] * $row_height}]
set tap_master [[ord::get_db] findMaster $tap_cell]
# end caps at both ends of a row and on both sides of each macro column
set taps_per_row [expr {6 + int($core_width / $tap_distance)}]
set tap_area [expr {$core_rows * $taps_per_row * [ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set used [expr {$cell_area + $scan_area + $buffer_area + $tap_area + $macro_area}]
set report [open $build/floorplan/utilization.rpt w]
puts $report [format "core %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells %.1f um2, scan %.1f, feedthrough buffers %.1f, taps %.1f, macros %.1f" \
    $cell_area $scan_area $buffer_area $tap_area $macro_area]
puts $report [format "utilization %.1f %%" [expr {100.0 * $used / ($core_width * $core_height)}]]
close $report

write_db $build/floorplan/floorplan.odb
