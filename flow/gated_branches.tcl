# gated branches onto the ungated mean
# Each gated group, the sinks behind one clock gate, is brought to the mean arrival of the
# level's ungated registers, a macro's group to macro_clock_aim before it. A gate that is off takes its clock from another net of the free
# tree (the part that the clock port reaches through buffers alone), waits behind a buffer
# beside it, or changes size, whichever measures best. Gates keep their places, and a tree
# buffer left without loads is removed.

# wires as placed, or on the global routes once they stand
set ::gated_estimate -placement

# the kit's layer capacitance times scale, resistance kept
proc scale_layer_capacitance {scale} {
    set text [read [open $::platform/setRC.tcl]]
    set count 0
    foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        incr count
    }
    if {$count != 6} { error "found $count of the six layers M2 to M7 in $::platform/setRC.tcl" }
}

proc clock_sinks {clock_net} {
    set free_nets [list $clock_net]
    set gates {}
    set free_sinks {}
    set pending [list [list $clock_net ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set gates $inst {}
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} { lappend pending [list $out $inst] }
            } elseif {[string match BUF* $name] || [string match INV* $name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                if {$gate eq ""} { lappend free_nets $out }
                lappend pending [list $out $gate]
            } elseif {[$master isSequential] || [$master isBlock]} {
                if {$gate eq ""} {
                    if {[$master isSequential] && ![$master isBlock]} { lappend free_sinks $iterm }
                } else {
                    dict lappend gates $gate $iterm
                }
            }
        }
    }
    list $free_nets $free_sinks $gates
}

proc late_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [late_arrival $iterm]}] }
    expr {$sum / [llength $iterms]}
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0.0 }
    late_arrival $driver
}

# A macro's group aims early by macro_clock_aim, because hold into the macro is its only tight
# check, while setup into it and hold out of it keep over 150 ps.
proc group_aim {sinks} {
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} { return $::macro_clock_aim }
    }
    return 0.0
}

# offset of one group from its aim, on a fresh estimate
proc group_offset {clock_net gate} {
    estimate_parasitics $::gated_estimate
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    set sinks [dict get $gates $gate]
    expr {[mean_arrival $sinks] - [mean_arrival $free_sinks] - [group_aim $sinks]}
}

# the largest offset of any gated group from its aim, on a fresh estimate
proc worst_offset {clock_net} {
    estimate_parasitics $::gated_estimate
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    set target [mean_arrival $free_sinks]
    set worst 0.0
    dict for {gate sinks} $gates {
        if {![llength $sinks]} continue
        set worst [expr {max($worst, abs([mean_arrival $sinks] - $target - [group_aim $sinks]))}]
    }
    return $worst
}

proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# {tap delays size}: the gate's clock from tap, behind that many buffers, at that size
proc apply_setting {gate setting delay_cell} {
    lassign $setting tap delays size
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
    $gate swapMaster [[ord::get_db] findMaster $size]
    lassign [$gate getLocation] x y
    set pin [get_pins [$gate getName]/CLK]
    for {set count 0} {$count < $delays} {incr count} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name gate_delay -net_name gate_delay
        [$clock_pin getNet] setSigType CLOCK
    }
}

# takes out the buffers that apply_setting put in front of the gate
proc undo_setting {gate setting} {
    lassign $setting tap delays size
    set clock_pin [$gate findITerm CLK]
    for {set count 0} {$count < $delays} {incr count} {
        set net [$clock_pin getNet]
        set buffer [[$net getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $clock_pin connect $input
    }
}

proc balance_gated_branches {clock_net radius tolerance passes delay_cell delay_step sizes} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics $::gated_estimate
        lassign [clock_sinks $clock_net] free_nets free_sinks gates
        set target [mean_arrival $free_sinks]
        set off {}
        dict for {gate sinks} $gates {
            if {![llength $sinks]} continue
            set offset [expr {[mean_arrival $sinks] - $target - [group_aim $sinks]}]
            if {abs($offset) >= $tolerance} { lappend off [list $gate $offset] }
        }
        puts [format "pass %d: ungated mean %.1f ps, %d of %d gated groups %.1f ps or more off their aim" \
            $pass $target [llength $off] [dict size $gates] $tolerance]
        if {![llength $off]} break

        foreach item [lsort -real -decreasing -index 1 [lmap item $off { list [lindex $item 0] [expr {abs([lindex $item 1])}] }]] {
            set gate [lindex $item 0]
            set clock_pin [$gate findITerm CLK]
            set old [$clock_pin getNet]
            set size [[$gate getMaster] getName]
            set offset [group_offset $clock_net $gate]
            if {abs($offset) < $tolerance} continue
            set free_nets [lindex [clock_sinks $clock_net] 0]
            set current [net_arrival $old]
            lassign [$gate getLocation] gate_x gate_y

            # shortlist by the taps' own arrivals
            set guesses {}
            foreach net $free_nets {
                set driver [$net getFirstOutput]
                if {$net eq $old || $driver eq "NULL"} continue
                lassign [$driver getAvgXY] found x y
                if {abs($x - $gate_x) + abs($y - $gate_y) > $radius * $dbu} continue
                foreach delays {0 1} {
                    set predicted [expr {$offset + [net_arrival $net] - $current + $delays * $delay_step}]
                    lappend guesses [list [list $net $delays $size] [expr {abs($predicted)}]]
                }
            }
            foreach other $sizes {
                if {$other ne $size} { lappend guesses [list [list $old 0 $other] [expr {abs($offset)}]] }
            }
            set trials [lrange [lsort -real -index 1 $guesses] 0 5]

            # measure each and keep the best
            set best [list [list $old 0 $size] $offset]
            foreach trial $trials {
                set setting [lindex $trial 0]
                apply_setting $gate $setting $delay_cell
                set measured [group_offset $clock_net $gate]
                undo_setting $gate $setting
                $clock_pin disconnect
                $clock_pin connect $old
                $gate swapMaster [[ord::get_db] findMaster $size]
                if {abs($measured) < abs([lindex $best 1])} { set best [list $setting $measured] }
            }
            lassign $best setting measured
            if {abs($measured) > abs($offset) - 1.0} {
                puts [format "pass %d: %s %+.1f ps, kept" $pass [$gate getName] $offset]
                continue
            }

            # A move that loads a tree net shifts the groups behind it, so it stands only if no
            # group ends up further off than the worst before it.
            set before [worst_offset $clock_net]
            apply_setting $gate $setting $delay_cell
            set after [worst_offset $clock_net]
            if {$after > max($before, $tolerance) + 0.5} {
                undo_setting $gate $setting
                $clock_pin disconnect
                $clock_pin connect $old
                $gate swapMaster [[ord::get_db] findMaster $size]
                puts [format "pass %d: %s %+.1f ps, kept, since the move took the worst group from %.1f to %.1f ps" \
                    $pass [$gate getName] $offset $before $after]
                continue
            }
            if {[lindex $setting 0] ne $old} { remove_unloaded $old }
            lassign $setting tap delays size
            puts [format "pass %d: %s %+.1f ps, now %+.1f ps on %s, %d delay buffers, %s" \
                $pass [$gate getName] $offset $measured [$tap getName] $delays $size]
        }
    }
}

# the buffers that a gate drives, sized together onto the group's aim
# Moving a gate loads the tree nets that other groups share, while a size below the gate moves
# only its own group. A size stands only if the group's sinks keep their slew within the limit.
proc fit_gated_subtree {clock_net gate sizes slew_limit} {
    set buffers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers $inst }
    }
    if {![llength $buffers]} { return "" }
    set original [[[lindex $buffers 0] getMaster] getName]
    set best [list $original [group_offset $clock_net $gate]]
    set start [lindex $best 1]
    foreach size $sizes {
        foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $size] }
        set offset [group_offset $clock_net $gate]
        set slew 0.0
        foreach sink [dict get [lindex [clock_sinks $clock_net] 2] $gate] {
            set slew [expr {max($slew, [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max_rise])}]
        }
        if {$slew <= $slew_limit && abs($offset) < abs([lindex $best 1]) - 0.5} { set best [list $size $offset] }
    }
    foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]] }
    list [llength $buffers] $original $start {*}$best
}

proc fit_gated_subtrees {clock_net sizes slew_limit} {
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    dict for {gate sinks} $gates {
        if {![llength $sinks]} continue
        set fit [fit_gated_subtree $clock_net $gate $sizes $slew_limit]
        if {$fit eq ""} continue
        lassign $fit count original start size offset
        if {$size ne $original} {
            puts [format "subtree: %s %+.1f ps, now %+.1f ps with %d buffers %s" [$gate getName] $start $offset $count $size]
        }
    }
}

proc report_gated_branches {clock_net path} {
    estimate_parasitics $::gated_estimate
    lassign [clock_sinks $clock_net] free_nets free_sinks gates
    set target [mean_arrival $free_sinks]
    set report [open $path w]
    puts $report [format "ungated registers %d, mean %.1f ps (late, slow corner, estimate %s)" [llength $free_sinks] $target $::gated_estimate]
    puts $report [format "%-60s %5s %7s %7s" gate sinks offset aim]
    dict for {gate sinks} $gates {
        if {![llength $sinks]} continue
        puts $report [format "%-60s %5d %+7.1f %+7.1f" [$gate getName] [llength $sinks] [expr {[mean_arrival $sinks] - $target}] [group_aim $sinks]]
    }
    close $report
}
