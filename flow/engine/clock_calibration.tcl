# sizes of the taps and leaf buffers and the length of the delay line, at SS
# A size changes no wire, so the trials need no new estimate. Each tap takes the size that
# brings its loads onto the taps' mean arrival, and each leaf buffer the size that brings its
# registers onto the median of the gated groups, a table's buffer macro_clock_aim before it. A
# group still early at its weakest size gets a delay buffer ahead of its leaf. The delay line
# then grows a stage at a time until the partitions' registers lie before the top's, and the
# size of its last stage, with one stage more or less, leaves the smallest gap.

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net_named {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a buffer at x y whose input is net, driving a new net named after it
# A net must not share its driver's name, because the parasitics then name the net's inner nodes
# like the cell's pins, and a timer that reads them so drops the nodes.
proc trunk_buffer {master name x y net} {
    set inst [place_cell $master $name $x $y]
    [$inst findITerm A] connect $net
    set out [clock_net_named ${name}_out]
    [$inst findITerm Y] connect $out
    return $out
}

proc xy_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc nearest {points x y} {
    set best ""
    dict for {name point} $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# the view's latest sink at the pin's slew
# The partition's registers arrive within a few ps of the view's latest sink, its SRAMs earlier,
# so the latest sink stands for the registers.
proc view_insertion {lib_path slew} {
    set text [read [open $lib_path]]
    regexp {lu_table_template\(template_3\)\s*\x7b[^\x7d]*index_1\("([^"]*)"\)} $text -> index
    set start [string first {pin("clk")} $text]
    if {$start < 0 || ![info exists index]} { error "no clock pin or slew index in $lib_path" }
    set body [string range $text $start [expr {$start + 4000}]]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(template_3\) \x7b\s*values\("([^"]*)"\)}
    if {![regexp $pattern $body -> values]} { error "no max_clock_tree_path at the clock pin of $lib_path" }
    set slews [split $index ,]
    set values [split $values ,]
    for {set i 0} {$i < [llength $slews] - 1} {incr i} {
        set low [lindex $slews $i]
        set high [lindex $slews [expr {$i + 1}]]
        if {$slew <= $high} {
            set fraction [expr {max(0.0, ($slew - $low) / ($high - $low))}]
            return [expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        }
    }
    lindex $values end
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

proc driven_sinks {inst pin} {
    set sinks {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# registers and macro pins below a driver, through buffers and gates
proc end_sinks {inst pin} {
    set sinks {}
    set pending [list [[$inst findITerm $pin] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match BUF* $name]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$load findITerm GCLK] getNet]
            } elseif {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc partition_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set pin [get_pins [$inst getName]/clk]
        set slew [get_property $pin slew_max_rise]
        lappend arrivals [expr {[get_property $pin arrival_max_rise] + [view_insertion $::env(PARTITION_LIB) $slew]}]
    }
    return $arrivals
}

proc tree_figures {clock_net} {
    estimate_parasitics $::gated_estimate
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    set ungated [mean_arrival $free_sinks]
    set registers {}
    set macros {}
    dict for {gate sinks} $gates {
        if {![llength $sinks]} continue
        set offset [expr {[mean_arrival $sinks] - $ungated}]
        if {[group_aim $sinks] != 0.0} { lappend macros $offset } else { lappend registers $offset }
    }
    set arrivals [lmap sink $free_sinks { late_arrival $sink }]
    dict create ungated $ungated spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        registers $registers macros $macros partitions [lmap arrival [partition_arrivals] { expr {$arrival - $ungated} }]
}

proc describe {figures} {
    set registers [dict get $figures registers]
    set partitions [dict get $figures partitions]
    format "ungated mean %.1f ps over %.1f ps, gated groups %+.1f to %+.1f, tables %s, partitions' registers %+.1f to %+.1f" \
        [dict get $figures ungated] [dict get $figures spread] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [join [lmap offset [dict get $figures macros] { format %+.1f $offset }] " "] \
        [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]
}

# the size whose sinks' mean comes nearest the aim among those that keep every sink's slew within
# clock_slew_limit, or else the size with the least slew
proc best_size {inst sizes sinks aim} {
    set best ""
    set sharpest ""
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set offset [expr {[mean_arrival $sinks] - $aim}]
        set slew 0.0
        foreach sink $sinks {
            set slew [expr {max($slew, [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max_rise])}]
        }
        if {$sharpest eq "" || $slew < [lindex $sharpest 2]} { set sharpest [list $size $offset $slew] }
        if {$slew > $::clock_slew_limit} continue
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $size $offset] }
    }
    if {$best eq ""} { set best [lrange $sharpest 0 1] }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return $best
}

# a buffer of master between the driver's input pin and its net
proc delay_ahead {inst pin master} {
    set input [$inst findITerm $pin]
    set net [$input getNet]
    set count 0
    while {[[ord::get_db_block] findInst [$inst getName]_ahead_$count] ne "NULL"} { incr count }
    set name [$inst getName]_ahead_$count
    lassign [$inst getLocation] x y
    set buffer [place_cell $master $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $input disconnect
    [$buffer findITerm A] connect $net
    set ahead [clock_net_named ${name}_out]
    [$buffer findITerm Y] connect $ahead
    $input connect $ahead
}

# the tree's own cells, held in place once legalized, free again while sizes change
proc hold_tree_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clk_* $name] || [string match table_clock* $name] || [string match ICG* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus $status
        }
    }
}

# the tap above a driver, through the delay buffers between
proc tap_of {inst input} {
    set net [[$inst findITerm $input] getNet]
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match clk_tap_* [$driver getName]]} { return $driver }
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $driver
        }
    }
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# One size, and if need be and allowed one delay buffer ahead, for each of a set of drivers, so that each
# driver's sinks meet their aim: {inst output input sizes kind extra}, the leaf target and extra.
proc driver_aim {kind inst output input extra} {
    expr {$::leaf_target + $extra}
}

# the buffer that delay_ahead put before a driver, or an empty string
proc ahead_of {inst input} {
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_ahead_* [[$driver getInst] getName]]} { return "" }
    $driver getInst
}

proc remove_ahead {inst input} {
    set ahead [ahead_of $inst $input]
    set net [[$ahead findITerm A] getNet]
    set between [[$ahead findITerm Y] getNet]
    [$inst findITerm $input] disconnect
    odb::dbInst_destroy $ahead
    odb::dbNet_destroy $between
    [$inst findITerm $input] connect $net
}

# the buffer ahead and the driver sized together, the pair nearest the aim
proc fit_ahead {inst input sizes sinks aim} {
    set ahead [ahead_of $inst $input]
    set best ""
    foreach ahead_size $::cluster_delay_cells {
        $ahead swapMaster [[ord::get_db] findMaster $ahead_size]
        lassign [best_size $inst $sizes $sinks $aim] size offset
        if {$best eq "" || abs($offset) < abs([lindex $best 2])} { set best [list $ahead_size $size $offset] }
    }
    lassign $best ahead_size size offset
    $ahead swapMaster [[ord::get_db] findMaster $ahead_size]
    $inst swapMaster [[ord::get_db] findMaster $size]
    list $size $offset
}

# the clock gate or delay buffer that a driver hangs on, past any buffer ahead
proc stage_of {inst input} {
    set driver [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]
    if {[string match *_ahead_* [$driver getName]]} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    return $driver
}

proc fit_driver {inst input sizes sinks aim} {
    if {[ahead_of $inst $input] ne ""} { return [fit_ahead $inst $input $sizes $sinks $aim] }
    best_size $inst $sizes $sinks $aim
}

# A group early at its weakest driver gets a delay buffer ahead, sized with the driver, and keeps
# it only where the pair comes nearer the aim. At 941 ps one BUFx2 ahead of every such leaf
# took the ungated west clusters from a few ps early to 17 ps late. A buffer ahead that leaves
# its group late on a later estimate is taken out again where that comes nearer, and the gate
# or delay buffer above is sized last, with the driver fitted again behind it.
proc fit_drivers {drivers allow_ahead} {
    global cluster_step
    set changed 0
    foreach driver $drivers {
        lassign $driver inst output input sizes kind extra
        set sinks [end_sinks $inst $output]
        set aim [driver_aim $kind $inst $output $input $extra]
        set original [[$inst getMaster] getName]
        lassign [fit_driver $inst $input $sizes $sinks $aim] size offset

        set ahead [ahead_of $inst $input]
        if {$ahead ne "" && $offset > $cluster_step} {
            set kept [list [[$ahead getMaster] getName] $size $offset]
            remove_ahead $inst $input
            estimate_parasitics $::gated_estimate
            lassign [best_size $inst $sizes $sinks $aim] size offset
            if {abs($offset) < abs([lindex $kept 2])} {
                puts [format "clock calibration: %s %+.1f ps with a %s ahead, %+.1f ps without" [$inst getName] [lindex $kept 2] [lindex $kept 0] $offset]
            } else {
                delay_ahead $inst $input [lindex $kept 0]
                estimate_parasitics $::gated_estimate
                $inst swapMaster [[ord::get_db] findMaster [lindex $kept 1]]
                lassign [lrange $kept 1 2] size offset
            }
        } elseif {$ahead eq "" && $allow_ahead && $offset < -$cluster_step} {
            set without [list $size $offset]
            delay_ahead $inst $input $::cluster_delay_cell
            estimate_parasitics $::gated_estimate
            lassign [fit_ahead $inst $input $sizes $sinks $aim] size offset
            if {abs($offset) < abs([lindex $without 1])} {
                puts [format "clock calibration: %s early at its weakest, %+.1f ps with a %s ahead" [$inst getName] $offset \
                    [[[ahead_of $inst $input] getMaster] getName]]
            } else {
                remove_ahead $inst $input
                estimate_parasitics $::gated_estimate
                lassign $without size offset
                $inst swapMaster [[ord::get_db] findMaster $size]
                puts [format "clock calibration: %s early at its weakest, %+.1f ps, no buffer ahead comes nearer" [$inst getName] $offset]
            }
        }

        set stage [stage_of $inst $input]
        if {abs($offset) > $cluster_step / 2.0} {
            if {[string match ICG* [[$stage getMaster] getName]]} {
                best_size $stage $::register_gate_cells $sinks $aim
                lassign [fit_driver $inst $input $sizes $sinks $aim] size offset
            } elseif {[string match *_delay [$stage getName]]} {
                best_size $stage $::cluster_delay_cells $sinks $aim
                lassign [fit_driver $inst $input $sizes $sinks $aim] size offset
            }
        }
        if {$size ne $original} { incr changed }
    }
    return $changed
}

proc calibrate_clock_tree {clock_net passes delay_line} {
    global cluster_cells table_clock_cells tap_cells delay_cells delay_cell macro_clock_aim delay_stages_max
    set block [ord::get_db_block]
    hold_tree_cells PLACED
    set taps {}
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clk_tap_* $name]} {
            lappend taps $inst
        } elseif {[string match clk_cluster_* $name] && ![string match *_delay* $name] && ![string match *_ahead_* $name]} {
            lappend leaves [list $inst Y A $cluster_cells 0.0]
        } elseif {[string match table_clock* $name]} {
            lappend leaves [list $inst Y A $table_clock_cells $macro_clock_aim]
        }
    }
    puts "clock calibration ($::gated_estimate): [describe [tree_figures $clock_net]]"

    for {set pass 1} {$pass <= $passes} {incr pass} {
        # taps, each onto the taps' mean arrival at their loads
        estimate_parasitics $::gated_estimate
        set loads [lmap tap $taps { driven_sinks $tap Y }]
        set tap_mean [mean [lmap list $loads { mean_arrival $list }]]
        set changed 0
        foreach tap $taps list $loads {
            set original [[$tap getMaster] getName]
            if {[lindex [best_size $tap $tap_cells $list $tap_mean] 0] ne $original} { incr changed }
        }

        # leaves onto one arrival, the median of the gated groups as they stand
        # A gated group has a gate ahead of its leaf buffer, and an ungated one a delay buffer.
        estimate_parasitics $::gated_estimate
        set gated {}
        foreach leaf $leaves {
            lassign $leaf inst output input sizes aim
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            if {$aim == 0.0 && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gated [mean_arrival [end_sinks $inst Y]]
            }
        }
        set ::leaf_target [median $gated]
        incr changed [fit_drivers [lmap leaf $leaves {
            lassign $leaf inst output input sizes aim
            list $inst $output $input $sizes leaf $aim
        }] [expr {$pass == $passes - 1}]]
        puts [format "clock calibration: pass %d, leaf target %.1f ps, %d sizes changed: %s" $pass $::leaf_target $changed [describe [tree_figures $clock_net]]]
    }

    if {!$delay_line} return

    # delay line
    set stages 0
    while {[$block findInst clk_delay_$stages] ne "NULL"} { incr stages }
    while 1 {
        set gap [mean [dict get [tree_figures $clock_net] partitions]]
        puts [format "clock calibration: %d delay stages, partitions' registers %+.1f ps from the top's" $stages $gap]
        if {$gap < 0.0 || $stages >= $delay_stages_max} break
        set last [$block findInst clk_delay_[expr {$stages - 1}]]
        set output [$last findITerm Y]
        set spine_input [$output getNet]
        $output disconnect
        set net [clock_net_named clk_delay_net_$stages]
        $output connect $net
        lassign [$last getLocation] x y
        set stage [place_cell $delay_cell clk_delay_$stages [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 0.27}]]
        [$stage findITerm A] connect $net
        [$stage findITerm Y] connect $spine_input
        incr stages
    }

    # last stage by size, with the line as it ends and one stage shorter
    set best ""
    foreach shorter {0 1} {
        if {$shorter} {
            if {$stages < 2} break
            set last [$block findInst clk_delay_[expr {$stages - 1}]]
            set input [[$last findITerm A] getNet]
            set output [[$last findITerm Y] getNet]
            odb::dbInst_destroy $last
            odb::dbNet_destroy $input
            [[$block findInst clk_delay_[expr {$stages - 2}]] findITerm Y] connect $output
            incr stages -1
            estimate_parasitics $::gated_estimate
        }
        set last [$block findInst clk_delay_[expr {$stages - 1}]]
        foreach size $delay_cells {
            $last swapMaster [[ord::get_db] findMaster $size]
            set gap [expr {[mean [partition_arrivals]] - [mean_arrival [lindex [clock_sinks $clock_net] 1]]}]
            if {$best eq "" || abs($gap) < [lindex $best 2]} { set best [list $stages $size [expr {abs($gap)}]] }
        }
    }
    lassign $best chosen size
    if {$chosen > $stages} {
        set last [$block findInst clk_delay_[expr {$stages - 1}]]
        $last swapMaster [[ord::get_db] findMaster $delay_cell]
        set output [$last findITerm Y]
        set spine_input [$output getNet]
        $output disconnect
        set net [clock_net_named clk_delay_net_$stages]
        $output connect $net
        lassign [$last getLocation] x y
        set stage [place_cell $delay_cell clk_delay_$stages [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 0.27}]]
        [$stage findITerm A] connect $net
        [$stage findITerm Y] connect $spine_input
        incr stages
    }
    [$block findInst clk_delay_[expr {$stages - 1}]] swapMaster [[ord::get_db] findMaster $size]
    puts "clock calibration: $stages delay stages, the last $size: [describe [tree_figures $clock_net]]"
}

proc report_leaf_groups {path} {
    estimate_parasitics $::gated_estimate
    set report [open $path w]
    puts $report [format "%-52s %-20s %-24s %5s %8s %8s %8s %8s %8s" driver cell tap sinks tap_at min mean max slew]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match table_clock* $name]} {
            set pin Y
            set input A
        } elseif {[string match clk_cluster_* $name] && ![string match *_delay* $name] && ![string match *_ahead_* $name]} {
            set pin Y
            set input A
        } else {
            continue
        }
        set sinks [end_sinks $inst $pin]
        set arrivals [lmap sink $sinks { late_arrival $sink }]
        if {![llength $arrivals]} continue
        set slew 0.0
        foreach sink $sinks {
            set slew [expr {max($slew, [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max_rise])}]
        }
        set tap [tap_of $inst $input]
        puts $report [format "%-52s %-20s %-24s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $master [$tap getName] [llength $arrivals] \
            [late_arrival [$tap findITerm Y]] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] $slew]
    }
    close $report
}
