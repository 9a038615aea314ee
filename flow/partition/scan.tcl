# scan flop swap
# Each DFFHQNx1..x3 becomes the SDFH of the same drive and flavour, with
# D, CLK and QN kept and SE on the scan enable net.
proc swap_scan_flops {enable_net} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFHx* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# the net that feeds chain k, behind the scan_in port buffer if there is one
proc chain_head {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# the pin that takes chain k out: the scan_out port buffer's input, or the port
proc chain_tail {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return $port
}

# the output net of a flop, made if nothing reads it yet
proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# chain stitching
# The flops are split into equal chains in the given order. The old driver
# of each tail is cut loose and removed if it was a tie cell.
proc stitch_scan_chains {flops chains} {
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set index 0} {$index < $chains} {incr index} {
        set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set net [chain_head $index]
        foreach inst $members {
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $net
            set net [flop_output $inst]
        }
        set tail [chain_tail $index]
        set old [$tail getNet]
        if {$old ne "NULL" && $old ne $net} {
            $tail disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
        }
        $tail connect $net
    }
}

# order by location: bands of rows, alternating direction
proc flops_by_location {band} {
    set keyed {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
