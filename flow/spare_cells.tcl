# spare groups
# Every group holds the same cells. Inputs go to the group's TIELO, outputs stay open.
set spare_kinds {
    SDFHx1 2
    INVx2 3
    BUFx4 1
    NAND2x1 2
    NOR2x1 2
    AND3x1 2
    OR3x1 1
    AO21x1 1
    OA21x2 2
    AO22x1 1
    XOR2x1 1
    TIELOx1 1
    TIEHIx1 1
}
set spare_flavour R

proc spare_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} { lappend found $inst }
    }
    return $found
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The ungated root of a register's clock: through clock gates and buffers up to the port's net.
proc root_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "spare: no clock root above [$inst getName]" }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return $net
}

# group centres by greedy cover
# Each centre is the register that covers the most uncovered registers within the Manhattan
# distance, until none is left. A centre closer than the keep-out to the west or east core edge
# is moved inward to it, so that no group stands in a feedthrough channel.
proc spare_centres {distance_um edge_keepout_um} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set distance [ord::microns_to_dbu $distance_um]
    set keepout [ord::microns_to_dbu $edge_keepout_um]
    set points {}
    foreach inst [spare_registers] {
        lassign [inst_centre $inst] x y
        lappend points [list $x $y $inst]
    }
    set uncovered [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set centres {}
    while {[llength $uncovered]} {
        set step [expr {max(1, [llength $uncovered] / 400)}]
        set best {}
        for {set i 0} {$i < [llength $uncovered]} {incr i $step} {
            lassign [lindex $uncovered $i] cx cy inst
            set cx [expr {min(max($cx, [$core xMin] + $keepout), [$core xMax] - $keepout)}]
            set count 0
            foreach point $uncovered {
                lassign $point x y
                if {abs($x - $cx) + abs($y - $cy) <= $distance} { incr count }
            }
            if {![llength $best] || $count > [lindex $best 0]} { set best [list $count $cx $cy $inst] }
        }
        lassign $best count cx cy inst
        lappend centres [list $cx $cy $inst]
        set left {}
        foreach point $uncovered {
            lassign $point x y
            if {abs($x - $cx) + abs($y - $cy) > $distance} { lappend left $point }
        }
        set uncovered $left
    }
    return $centres
}

# The group is laid in rows from the centre for the legalizer to settle. A group inside a fence
# joins the fence's group.
proc insert_spare_groups {distance_um edge_keepout_um} {
    global spare_kinds spare_flavour
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set row_height [ord::microns_to_dbu 0.27]
    set site [ord::microns_to_dbu 0.054]
    set row_length [ord::microns_to_dbu 4.0]
    set index 0
    set created 0
    foreach centre [spare_centres $distance_um $edge_keepout_um] {
        lassign $centre cx cy register
        set clock [root_clock_net $register]
        set enable [[$register findITerm SE] getNet]
        set region_group "NULL"
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
                    set region_group [$block findGroup [$region getName]]
                }
            }
        }
        set low [odb::dbNet_create $block spare_${index}_low]
        set high [odb::dbNet_create $block spare_${index}_high]
        set row [expr {max(0, ($cy - [$core yMin]) / $row_height - 1)}]
        set x0 [expr {$cx - $row_length / 2}]
        set x0 [expr {max([$core xMin], $x0 - ($x0 - [$core xMin]) % $site)}]
        set x $x0
        foreach {kind count} $spare_kinds {
            set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_$n]
                if {$x + [$master getWidth] > $x0 + $row_length} {
                    set x $x0
                    incr row
                }
                set y [expr {[$core yMin] + $row * $row_height}]
                $inst setOrient [row_orient $y]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                if {$region_group ne "NULL"} { $region_group addInst $inst }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} { continue }
                    set pin [$mterm getName]
                    if {$kind eq "TIELOx1"} {
                        $iterm connect $low
                    } elseif {$kind eq "TIEHIx1"} {
                        $iterm connect $high
                    } elseif {$kind eq "SDFHx1"} {
                        switch $pin {
                            CLK { $iterm connect $clock }
                            SE { $iterm connect $enable }
                            D { $iterm connect $low }
                        }
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $low
                    }
                }
                if {$kind ne "SDFHx1"} { $inst setDoNotTouch 1 }
                incr created
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        puts "spare group $index at [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy], clock [$clock getName]"
        incr index
    }
    puts "spare: $index groups, $created cells"
    splice_spare_flops
}

# the pin that takes a flop's scan output: the next flop's SI, or the chain's way out
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
    return ""
}

# Each spare flop joins the chain behind the nearest scan flop of its clock domain, whose scan
# successor it takes over, so the chains keep their order and grow by the spares alone.
proc splice_spare_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops [list $inst [[root_clock_net $inst] getName] [inst_centre $inst]]
        }
    }
    set spliced 0
    foreach name [spare_cells] {
        set spare [$block findInst $name]
        if {![string match SDFH* [[$spare getMaster] getName]]} { continue }
        set domain [[root_clock_net $spare] getName]
        set point [inst_centre $spare]
        set best {}
        foreach entry $flops {
            lassign $entry inst flop_domain centre
            if {$flop_domain ne $domain} { continue }
            set d [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
            if {[llength $best] && $d >= [lindex $best 0]} { continue }
            set output [[$inst findITerm QN] getNet]
            if {$output eq "NULL" || [scan_successor $output] eq ""} { continue }
            set best [list $d $inst]
        }
        if {![llength $best]} { error "spare: no chain flop of $domain for $name" }
        set before [lindex $best 1]
        set link [[$before findITerm QN] getNet]
        set successor [scan_successor $link]
        set output [odb::dbNet_create $block ${name}_scan]
        [$spare findITerm QN] connect $output
        [$spare findITerm SI] connect $link
        $successor disconnect
        $successor connect $output
        incr spliced
    }
    puts "spare: $spliced flops spliced into the chains"
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
    }
    return R0
}

proc spare_cells {} {
    lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*
}
