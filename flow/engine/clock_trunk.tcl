# designed tree of clk
# The port feeds one root buffer. From it a hub at the mouth drives a buffer beside each
# partition's clock pin, and a delay line leads to the spine buffer, which drives the root of
# each band. Every band root drives two half buffers and each half two taps, so that every tap
# stands three buffer levels below the spine buffer. Below a tap every register group has two
# cells, a gate or a delay buffer and then a leaf buffer for up to cluster_size registers.
# Sizes and the delay line's length are set afterwards on the timer's estimates.

# floorplan figures
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set partition_pins {}
set west_pair 0.0
set east_pair 1e9
set pairs_east_edge 0.0
set table_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {$master eq $partition_master} {
        dict set partition_pins [$inst getName] [$inst findITerm clk]
        if {$x0 < $middle} { set west_pair [expr {max($west_pair, $x1)}] } else { set east_pair [expr {min($east_pair, $x0)}] }
        set pairs_east_edge [expr {max($pairs_east_edge, $x1)}]
    } elseif {$master eq $table_master} {
        lappend table_boxes [list $x0 [ord::dbu_to_microns [$box yMin]] $x1 [ord::dbu_to_microns [$box yMax]]]
    }
}
set columns_west [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 0 }]]
set columns_east [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 2 }]]
set west_column [lsearch -all -inline -index 0 -real $table_boxes $columns_west]
set mouth_south [tcl::mathfunc::min {*}[lmap box $west_column { lindex $box 3 }]]
set mouth_north [tcl::mathfunc::max {*}[lmap box $west_column { lindex $box 1 }]]
set mouth_y [expr {($mouth_south + $mouth_north) / 2.0}]
set column_x [expr {($columns_west + $columns_east) / 2.0}]
set register_block_x [expr {($column_x + $columns_east) / 2.0}]
set band_x [dict create \
    west [expr {($west_pair + $columns_west) / 2.0}] \
    east [expr {($columns_east + $east_pair) / 2.0}] \
    strip [expr {($pairs_east_edge + [ord::dbu_to_microns [$die xMax]]) / 2.0}]]
puts [format "clock trunk: bands at x %s, column at %.1f, mouth at y %.1f" [dict values $band_x] $column_x $mouth_y]

# sinks off the port
set port_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[$master getName] eq $partition_master} {
    } elseif {[$master isSequential]} {
        lappend registers $iterm
    } else {
        error "unexpected sink [$inst getName] of clk"
    }
    $iterm disconnect
}
puts "clock trunk: [llength $registers] ungated registers, [llength $gates] register gates, [dict size $partition_pins] partitions"

# root, hub and partition pins
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_net [trunk_buffer $trunk_cell clk_root $port_x 1.0 $port_net]
set hub_net [trunk_buffer $trunk_cell clk_hub $column_x $mouth_y $root_net]
dict for {name pin} $partition_pins {
    lassign [xy_of $pin] x y
    set side [expr {$x < $middle ? 1.5 : -1.5}]
    set net [trunk_buffer $partition_pin_cell clk_${name} [expr {$x + $side}] $y $hub_net]
    $pin connect $net
}

# spine buffer and band roots
set spine_input [clock_net_named clk_spine_input]
set spine_net [trunk_buffer $trunk_cell clk_spine [expr {$column_x + 3.0}] $mouth_y $spine_input]
set delay_line [place_cell $delay_cell clk_delay_0 [expr {$column_x + 1.5}] $mouth_y]
[$delay_line findITerm A] connect $root_net
[$delay_line findITerm Y] connect $spine_input

# halves at a quarter and three quarters of the height, taps at the eighths
set quarter [expr {$height / 4.0}]
set eighth [expr {$height / 8.0}]
set taps {}
set halves {}
dict for {band x} $band_x {
    set root_x $x
    set root_input $spine_net
    if {$band eq "strip"} {
        # the strip's root is fed over the east pair on M7 from a buffer at the east band's edge
        # The feed and its wire stand for the spine buffer, so the feed takes the spine's input.
        set root_input [trunk_buffer $trunk_cell clk_strip_feed [expr {$east_pair - 1.5}] $mouth_y $spine_input]
    }
    set root [trunk_buffer $trunk_cell clk_band_$band $root_x $mouth_y $root_input]
    foreach half {south north} centre [list $quarter [expr {3 * $quarter}]] {
        set half_net [trunk_buffer $trunk_cell clk_${band}_$half $x $centre $root]
        dict set halves ${band}_$half [list $x $centre $half_net]
        foreach part {0 1} tap_y [list [expr {$centre - $eighth}] [expr {$centre + $eighth}]] {
            dict set taps ${band}_${half}_$part [list $x $tap_y $half_net]
        }
    }
}
# The column holds the mouth and, north of it, the register block. Its south half is the mouth,
# with a tap west and east of the column gap.
set column_root [trunk_buffer $trunk_cell clk_band_column $column_x [expr {$mouth_y + 3.0}] $spine_net]
set half_net [trunk_buffer $trunk_cell clk_column_south $column_x [expr {$mouth_y + 1.5}] $column_root]
dict set halves column_south [list $column_x $mouth_y $half_net]
set mouth_offset [expr {($column_x - $columns_west) / 2.0}]
dict set taps column_south_0 [list [expr {$column_x - $mouth_offset}] $mouth_y $half_net]
dict set taps column_south_1 [list [expr {$column_x + $mouth_offset}] $mouth_y $half_net]
set half_net [trunk_buffer $trunk_cell clk_column_north $register_block_x [expr {3 * $quarter}] $column_root]
dict set halves column_north [list $register_block_x [expr {3 * $quarter}] $half_net]
dict set taps column_north_0 [list $register_block_x [expr {3 * $quarter - $eighth}] $half_net]
dict set taps column_north_1 [list $register_block_x [expr {3 * $quarter + $eighth}] $half_net]

# gates beside their registers, and with the leaf drivers on their nearest tap
set tap_points [dict map {name tap} $taps { lrange $tap 0 1 }]
set tap_loads {}
foreach gate $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
    lassign [$gate getLocation] x y
    dict lappend tap_loads [nearest $tap_points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] [list gate $gate]
}
set tap_registers {}
foreach iterm $registers {
    lassign [xy_of $iterm] x y
    dict lappend tap_registers [nearest $tap_points $x $y] [list $iterm $x $y]
}
# A tap with only a few ungated registers would drive a cluster that runs early however weak
# its buffers, so those registers join the nearest tap that has enough of its own, if it lies
# within cluster_reach.
set full_taps [dict filter $tap_points script {name point} {
    expr {[dict exists $tap_registers $name] && [llength [dict get $tap_registers $name]] >= $cluster_least}
}]
dict for {tap members} $tap_registers {
    if {[llength $members] >= $cluster_least} continue
    lassign [dict get $tap_points $tap] x y
    set other [nearest $full_taps $x $y]
    lassign [dict get $tap_points $other] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $cluster_reach} continue
    dict set tap_registers $other [concat [dict get $tap_registers $other] $members]
    dict unset tap_registers $tap
}
dict for {tap members} $tap_registers {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    foreach run [chunks [lsort -real -index $along $members] $along $cluster_size $cluster_span $cluster_least] {
        dict lappend tap_loads $tap [list cluster $run]
    }
}

set index 0
dict for {tap loads} $tap_loads {
    lassign [dict get $taps $tap] x y half_net
    set tap_net [trunk_buffer $clock_tap_cell clk_tap_$tap $x $y $half_net]
    foreach load $loads {
        lassign $load kind item
        if {$kind eq "gate"} {
            [$item findITerm CLK] connect $tap_net
            $item swapMaster [[ord::get_db] findMaster $register_gate_cell]
            set gated_net [[$item findITerm GCLK] getNet]
            lassign [$item getLocation] x y
            set cluster_net [clock_net_named clk_cluster_${index}_out]
            foreach iterm [$gated_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $cluster_net
            }
            set buffer [place_cell $cluster_cell clk_cluster_$index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            [$buffer findITerm A] connect $gated_net
            [$buffer findITerm Y] connect $cluster_net
            incr index
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach member $item {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set x [expr {$sum_x / [llength $item]}]
        set y [expr {$sum_y / [llength $item]}]
        set delay_net [trunk_buffer $cluster_delay_cell clk_cluster_${index}_delay $x $y $tap_net]
        set cluster_net [trunk_buffer $cluster_cell clk_cluster_$index $x $y $delay_net]
        foreach member $item { [lindex $member 0] connect $cluster_net }
        incr index
    }
}
puts "clock trunk: [dict size $tap_loads] taps, $index leaf buffers"

# table gates on the nearest tap
# The gate and the buffer beside the macro pin stand for a cluster's two buffers.
dict for {gate pin} $table_gates {
    lassign [xy_of $pin] pin_x pin_y
    set tap [nearest [dict filter $tap_points script {name point} { dict exists $tap_loads $name }] $pin_x $pin_y]
    set table [$pin getInst]
    set facing_east [expr {[ord::microns_to_dbu $pin_x] > [[$table getBBox] xMin] + 1000}]
    set x [expr {$pin_x + ($facing_east ? $macro_halo + 0.5 : -$macro_halo - 2.5)}]
    [$gate findITerm CLK] connect [[[[ord::get_db_block] findInst clk_tap_$tap] findITerm Y] getNet]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $pin_y]
    $gate setPlacementStatus PLACED
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$table getName]/clk] -location [list $x $pin_y] \
        -buffer_name table_clock -net_name table_clock_net
    puts "clock trunk: [$table getName] gated by [$gate getName] on clk_tap_$tap"
}
