# A unit is a module instance, or a register bus of one with the range of bits that the band
# takes, such as {u_coef_broadcast.lane 0 255}.
proc member_of {unit name} {
    lassign $unit prefix first last
    if {$first eq ""} { return [string match $prefix.* $name] }
    if {![regexp {^(.*?)\\?\[(\d+)\\?\]} $name -> bus bit]} { return 0 }
    expr {$bus eq $prefix && $bit >= $first && $bit <= $last}
}

proc band {name box units neighbours} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    odb::dbStringProperty_create $group neighbours $neighbours
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        foreach unit $units {
            if {[member_of $unit [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    puts "band $name: [llength [$group getInsts]] registers and clock gates"
}

# gates that serve one band alone
# The netlist names registers by module but not gates. A gate joins a band when every load of
# its output, or every driver of its inputs, is in the band or is a partition or table that
# faces it, until nothing changes. A port buffer joins only the band that holds its pin, so
# that it stays beside the pin.
proc inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc ports_allow {inst box} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach port [$net getBTerms] {
            if {[llength [$port getBPins]] == 0} { return 0 }
            set pin [[lindex [$port getBPins] 0] getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {![inside $box $x $y]} { return 0 }
        }
    }
    return 1
}

proc free_gate {inst box} {
    set master [$inst getMaster]
    expr {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![$master isSequential]
          && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [ports_allow $inst $box]}
}

proc all_in {insts group neighbours} {
    foreach inst $insts {
        if {[$inst getGroup] ne $group && [$inst getName] ni $neighbours} { return 0 }
    }
    return 1
}

proc sources {inst} {
    lmap input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [[$input getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        $source getInst
    }
}

proc claim_gates {name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set neighbours [[odb::dbStringProperty_find $group neighbours] getValue]
    set claimed 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[lindex [$port getBPins] 0] getBBox]
        if {![inside $box [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]} continue
        foreach iterm [$net getITerms] {
            if {[free_gate [$iterm getInst] $box]} {
                $group addInst [$iterm getInst]
                incr claimed
            }
        }
    }
    set seeds [lmap neighbour $neighbours { $block findInst $neighbour }]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [concat $seeds [$group getInsts]] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                set candidates {}
                if {[$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set loads [lmap load [$net getITerms] { if {$load eq $driver} continue; $load getInst }]
                    if {[all_in $loads $group $neighbours]} { lappend candidates [$driver getInst] }
                } elseif {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {$load eq $iterm} continue
                        if {[all_in [sources [$load getInst]] $group $neighbours]} { lappend candidates [$load getInst] }
                    }
                }
                foreach candidate $candidates {
                    if {![free_gate $candidate $box]} continue
                    $group addInst $candidate
                    incr claimed
                    set changed 1
                }
            }
        }
    }
    puts "band $name: $claimed gates claimed"
}
