source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]
source $::env(ECO_PATCH)

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set out $build/final
set block [ord::get_db_block]

proc fail {message} {
    puts "eco: FAIL, $message"
    exit 1
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The distance from a point to the nearest cell pin of a net.
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [centre_of [$iterm getInst]] $point]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# taps of the base, found by function, and the nets that the ECO must leave alone
set held {}
set file [open $::env(ECO_TAPS).held]
foreach name [split [read $file] "\n"] {
    if {$name ne ""} { dict set held $name 1 }
}
close $file
proc held {net} { dict exists $::held [$net getName] }

set taps {}
set file [open $::env(ECO_TAPS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] != 3} { continue }
    lassign $line name polarity net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "tap $name: no net $net_name in the base" }
    if {[held $net]} { continue }
    dict lappend taps "$name $polarity" $net
}
close $file

# spare groups and their centres
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend groups $index $inst }
}
if {![dict size $groups]} { fail "the base holds no spare cell" }
set centres {}
dict for {index members} $groups {
    set x 0
    set y 0
    foreach inst $members {
        lassign [centre_of $inst] cx cy
        incr x $cx
        incr y $cy
    }
    dict set centres $index [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# One group for each anchor, chosen to give the least sum of distances to the anchors'
# registers over every assignment.
set points {}
foreach {label anchors} $patch_anchors {
    set x 0
    set y 0
    foreach name $anchors {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "anchor $name not in the base" }
        lassign [centre_of $inst] cx cy
        incr x $cx
        incr y $cy
    }
    dict set points $label [list [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]]
}

proc assignments {labels free} {
    if {![llength $labels]} { return [list {}] }
    set result {}
    foreach index $free {
        set rest [lsearch -all -inline -not -exact $free $index]
        foreach tail [assignments [lrange $labels 1 end] $rest] {
            lappend result [concat [list [lindex $labels 0] $index] $tail]
        }
    }
    return $result
}

set best ""
foreach assignment [assignments [dict keys $points] [dict keys $centres]] {
    set total 0
    foreach {label index} $assignment {
        incr total [distance [dict get $centres $index] [dict get $points $label]]
    }
    if {$best eq "" || $total < [lindex $best 0]} { set best [list $total $assignment] }
}
set chosen [lindex $best 1]
foreach {label index} $chosen {
    puts "eco: group $label is spare group $index, [ord::dbu_to_microns [distance [dict get $centres $index] [dict get $points $label]]] um from its anchors"
}

# spares for the patch cells
# A cell takes a free spare of its kind in its group, or else in the group nearest to that one.
# A flop whose scan net runs above M3 is not taken, since the patch adds loads to that net.
proc groups_by_distance {index} {
    set order {}
    dict for {other centre} $::centres {
        lappend order [list [distance $centre [dict get $::centres $index]] $other]
    }
    lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }
}

# the clock port that reaches a flop through buffers alone, or an empty string
proc free_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# A spare is free when no patch cell has it and the nets that the patch changes on it, its tie
# and for a flop its scan output, lie on M1 to M3. A flop must also hang on the ungated tree of
# clk, like every register of the patch, since a group takes the clock domain of the register at
# its centre.
proc usable {inst kind} {
    if {[$inst getName] in $::taken} { return 0 }
    if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_$::spare_flavour"} { return 0 }
    if {$kind eq "SDFHx1" && [free_clock_port $inst] ne "clk"} { return 0 }
    set pins [expr {$kind eq "SDFHx1" ? {D QN} : [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}]}]
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [held $net]} { return 0 }
    }
    return 1
}

# Every cell is first given a spare of its own group, and only then are the rest given one from
# the nearest group that has it.
set assigned {}
set taken {}
foreach pass {own nearest} {
    foreach {label group kind pins} $patch_cells {
        if {[dict exists $assigned $label]} { continue }
        set order [groups_by_distance [dict get $chosen $group]]
        if {$pass eq "own"} { set order [lrange $order 0 0] }
        foreach index $order {
            foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $index]] {
                if {[usable $inst $kind]} {
                    lappend taken [$inst getName]
                    dict set assigned $label $inst
                    break
                }
            }
            if {[dict exists $assigned $label]} { break }
        }
    }
}
foreach {label group kind pins} $patch_cells {
    if {![dict exists $assigned $label]} { fail "no free $kind for $label" }
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# outputs of the patch gates
set outputs {}
foreach {label group kind pins} $patch_cells {
    set inst [dict get $assigned $label]
    if {$kind eq "SDFHx1"} {
        dict set outputs $label [[$inst findITerm QN] getNet]
        touch [dict get $outputs $label]
        continue
    }
    set net [odb::dbNet_create $block eco_$label]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    dict set outputs $label $net
    touch $net
}

proc source_net {source inst} {
    lassign $source type name polarity
    switch $type {
        out - q { return [dict get $::outputs $name] }
        pin {
            set base [$::block findInst $name]
            if {$base eq "NULL"} { fail "no base instance $name" }
            return [[$base findITerm $polarity] getNet]
        }
        tap {
            if {[dict exists $::taps "$name $polarity"]} { return [nearest_tap "$name $polarity" $inst] }
            set other [expr {$polarity eq "true" ? "inverted" : "true"}]
            if {![dict exists $::taps "$name $other"]} { fail "no net for tap $name on M1 to M3" }
            return [tap_inverter $name $polarity $other $inst]
        }
    }
    fail "unknown source $source"
}

proc nearest_tap {key inst} {
    set point [centre_of $inst]
    set best ""
    foreach net [dict get $::taps $key] {
        set d [net_distance $net $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
    }
    return [lindex $best 1]
}

# A polarity that has no copy on M1 to M3 is taken from the other through a spare inverter, one
# for each tap and group, of the cell's group or else of the group nearest to it.
set inverters {}
proc tap_inverter {name polarity other inst} {
    set group [lindex [split [$inst getName] _] 1]
    set key "$name $polarity $group"
    if {[dict exists $::inverters $key]} { return [dict get $::inverters $key] }
    set spare ""
    foreach index [groups_by_distance $group] {
        foreach candidate [lsort [lmap member [dict get $::groups $index] {$member getName}]] {
            if {![usable [$::block findInst $candidate] INVx2]} { continue }
            set spare [$::block findInst $candidate]
            break
        }
        if {$spare ne ""} break
    }
    if {$spare eq ""} { fail "no group has a free inverter for tap $name" }
    lappend ::taken [$spare getName]
    set net [odb::dbNet_create $::block eco_${name}_${polarity}_$group]
    lappend ::edits [list $spare Y $net]
    lappend ::edits [list $spare A [nearest_tap "$name $other" $spare]]
    touch $net
    dict set ::inverters $key $net
    puts "eco: tap $name $polarity through [$spare getName]"
    return $net
}

# inputs off their ties
set edits {}
foreach {label group kind pins} $patch_cells {
    set inst [dict get $assigned $label]
    foreach {pin source} $pins {
        lappend edits [list $inst $pin [source_net $source $inst]]
    }
}
foreach {name pin source} $patch_rewires {
    set base [$block findInst $name]
    lappend edits [list $base $pin [source_net $source $base]]
}

# Every net that an edit touches must lie on M1 to M3, checked before anything changes.
foreach edit $edits {
    lassign $edit inst pin net
    foreach candidate [list $net [[$inst findITerm $pin] getNet]] {
        if {$candidate ne "NULL" && [held $candidate]} { fail "[$candidate getName] has wiring above M3" }
    }
}

# Used spares and their ties lose dont_touch, which would refuse the edits.
foreach edit $edits {
    lassign $edit inst pin net
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} { $old setDoNotTouch 0 }
    }
}

set connections {}
foreach edit $edits {
    lassign $edit inst pin net
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} { lappend connections $edit }
}
foreach connection $connections {
    lassign $connection inst pin net
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

foreach {label group kind pins} $patch_cells {
    set inst [dict get $assigned $label]
    lassign [centre_of $inst] x y
    puts "eco: $label on [$inst getName] ($kind) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
foreach connection $connections {
    lassign $connection inst pin net
    puts "eco: [$inst getName]/$pin on [$net getName]"
}

# The touched nets lose their wires, and the patched design goes out as DEF for the route of
# those nets alone, with every other net held.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $out/touched.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] "\n"]
close $file
set file [open $out/used_spares.txt w]
puts $file [join [lsort $taken] "\n"]
close $file
set file [open $out/patch_registers.txt w]
foreach {label name} $patch_registers {
    puts $file "[[dict get $assigned $label] getName] $name"
}
close $file
puts "eco: [llength $taken] spares used, [llength $touched] nets touched"
write_def $out/patched.def
