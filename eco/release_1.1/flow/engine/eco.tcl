source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-M7
set out $build/final
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
    puts "eco: FAIL, $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

# The router follows every change from here on.
global_route -start_incremental

# patch
# LATENCY reads 28 at address 0x0006, so read data bits 4, 3 and 2 gain the
# address decode. The flops hold the inverted address on QN.
set latency_bits {2 3 4}
set address_low {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address_low [pin_net [find_inst "u_register_port.request_addr\[$bit\]\$_DFFE_PP_"] QN]
}
proc address_low {bit} { lindex $::address_low $bit }

# The read data bit reaches the flop's D through the enable mux, whose A2 and
# A3 both take the read value.
set read_values {}
set read_mux {}
foreach bit $latency_bits {
    set flop [find_inst "u_register_file.core_rdata\[$bit\]\$_DFFE_PP_"]
    set mux [[[pin_net $flop D] getFirstOutput] getInst]
    set value [pin_net $mux A2]
    if {[[$mux getMaster] getName] ne "AO32x1_ASAP7_75t_R" || [pin_net $mux A3] ne $value} {
        fail "the enable mux of core_rdata\[$bit\] is not the AO32 of the 1.0 netlist"
    }
    lappend read_values $value
    lappend read_mux $mux
}

set added {}
set touched {}
proc add_cell {name master inputs} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { fail "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        if {[$net getWire] ne "NULL" && [lsearch $::touched $net] < 0} { lappend ::touched $net }
    }
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $output
    lappend ::added $inst
    return $output
}

set high [add_cell eco_latency_high AND5x1_ASAP7_75t_R [list A [address_low 15] B [address_low 14] \
    C [address_low 13] D [address_low 12] E [address_low 11]]]
set middle [add_cell eco_latency_middle AND5x1_ASAP7_75t_R [list A [address_low 10] B [address_low 9] \
    C [address_low 8] D [address_low 7] E [address_low 6]]]
set low [add_cell eco_latency_low AND4x1_ASAP7_75t_R [list A [address_low 5] B [address_low 4] \
    C [address_low 3] D [address_low 0]]]
set ones [add_cell eco_latency_ones NOR2x1_ASAP7_75t_R [list A [address_low 2] B [address_low 1]]]
set select [add_cell eco_latency_select AND4x1_ASAP7_75t_R [list A $high B $middle C $low D $ones]]
foreach bit $latency_bits value $read_values mux $read_mux {
    set patched [add_cell eco_latency_bit$bit OR2x2_ASAP7_75t_R [list A $value B $select]]
    foreach pin {A2 A3} {
        [$mux findITerm $pin] disconnect
        [$mux findITerm $pin] connect $patched
    }
}

# placement in the fill
# Each new cell takes the run of filler cells nearest to its target, and a
# filler of the run's threshold voltage closes any site left over. No other
# cell moves.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    fail "no row at y $y"
}

proc filler_runs {x y radius} {
    set fillers {}
    foreach inst [$::block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} { continue }
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $radius || abs([$box yMin] - $y) > $radius} { continue }
        lappend fillers [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
        lassign $filler row_y x0 x1 inst
        if {[llength $run] && [lindex $run 0] == $row_y && [lindex $run 2] == $x0} {
            lset run 2 $x1
            lset run 3 [concat [lindex $run 3] [list $inst]]
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $row_y $x0 $x1 [list $inst]]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

set removed_fillers 0
set eco_fillers 0
proc place_in_fill {inst target} {
    lassign $target x y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach run [filler_runs $x $y 20000] {
        lassign $run row_y x0 x1 fillers
        if {$x1 - $x0 < $width} { continue }
        set distance [expr {abs($x0 + $width / 2 - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $run] }
    }
    if {![llength $best]} { fail "no free run for [$inst getName] near $target" }
    lassign [lindex $best 1] row_y x0 x1 fillers

    set covered $x0
    set flavour R
    foreach filler $fillers {
        if {$covered >= $x0 + $width} { break }
        set covered [[$filler getBBox] xMax]
        regexp {_([A-Z]+)$} [[$filler getMaster] getName] -> flavour
        odb::dbInst_destroy $filler
        incr ::removed_fillers
    }
    $inst setOrient [[row_at $row_y] getOrient]
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED

    if {$covered > $x0 + $width} {
        set gap [odb::dbInst_create $::block [$::db findMaster FILLERxp5_ASAP7_75t_$flavour] eco_filler_$::eco_fillers]
        incr ::eco_fillers
        $gap setOrient [[row_at $row_y] getOrient]
        $gap setLocation [expr {$x0 + $width}] $row_y
        $gap setPlacementStatus PLACED
    }
}

set decode_target [centre [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
    {find_inst "u_register_port.request_addr\[$bit\]\$_DFFE_PP_"}]]
set mux_target [centre $read_mux]
foreach inst $added {
    set name [$inst getName]
    if {[string match eco_latency_bit* $name] || $name eq "eco_latency_select"} {
        place_in_fill $inst $mux_target
    } else {
        place_in_fill $inst $decode_target
    }
}
global_connect
check_placement
puts "eco: [llength $added] cells added, $removed_fillers fillers removed, $eco_fillers fillers added"
puts "eco: decode near $decode_target, read data near $mux_target"
foreach inst $added {
    set box [$inst getBBox]
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}

# routing of the touched nets
# Nets that lost or gained a pin lose their wires, so that the router draws
# them again in full.
foreach net $read_values {
    if {[lsearch $touched $net] < 0} { lappend touched $net }
}
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
puts "eco: [llength $touched] existing nets rerouted by the patch: [lsort [lmap net $touched {$net getName}]]"
detailed_route -output_drc $out/drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement
drt::check_drc -output_file $out/drc.rpt

# database, DEF and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $out/final.v
write_sdc $out/final.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

report_design_area > $out/area.rpt
report_wire_length -summary > $out/wire_length.rpt
