set level $::env(LEVEL)
set views $::env(READBACK_DIR)
set block $::env(BLOCK)
set out $::env(OUT)
set corners {slow typical fast}
set modes {func shift capture}
file mkdir $out
file delete $out/summary.rpt
set summary {}

proc fail {text} {
    puts "handoff_readback: FAIL, $text"
    exit 1
}

proc note {text} {
    global summary
    lappend summary $text
    puts "handoff_readback: $text"
}

# Runs a step and fails on an error or on any object that a name does not find.
proc step {what script} {
    set text ""
    set failed [catch {with_output_to_variable text [list uplevel #0 $script]} result]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[string match "*not found*" $line]} { fail "$what names an object that does not exist: [string trim $line]" }
    }
    if {$failed} { fail "$what: $result" }
}

# views
set libs {}
foreach corner $corners {
    set corner_libs($corner) $::env([string toupper $corner]_VIEW_LIBS)
    lappend libs {*}$corner_libs($corner)
}
set own_lef $views/$level.lef
set own_libs [lmap corner $corners { string cat $views/${level}_$corner.lib }]
set netlist $views/$level.v
set spefs [lmap corner $corners { string cat $views/${level}_$corner.spef }]
set sdcs [lmap mode $modes { string cat $views/${level}_$mode.sdc }]
foreach path [concat $::env(HANDOFF_LEFS) $libs $own_lef $own_libs $netlist $spefs $sdcs] {
    if {![file readable $path] || [file size $path] == 0} { fail "missing or empty $path" }
}

# constraints stand alone
foreach sdc $sdcs {
    set file [open $sdc]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*source\s|/opt/signoff|mean_clock_arrival|at_mean_arrival} $line]} {
            fail "$sdc does not stand alone, line $number: [string trim $line]"
        }
    }
    close $file
}

# libraries and abstracts
# The kit's Liberty puts timing groups on output pins, which the reader reports thousands of times.
suppress_msg 1212
step "LEF" { foreach lef [concat $::env(HANDOFF_LEFS) $own_lef] { read_lef $lef } }
# The first library read sets the units, so the kit's cells (ps, fF) come before the macros (ns, pF).
step "Liberty" {
    set loaded {}
    foreach lib $libs {
        if {$lib ni $loaded} {
            read_liberty $lib
            lappend loaded $lib
        }
    }
}

# netlist
step "netlist" {
    read_verilog $netlist
    link_design $level
}
if {[get_cells -quiet *] eq ""} { fail "$level links no cells" }
if {$block ne ""} {
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $copies] != 4} { fail "[llength $copies] instances of $block, not 4" }
    foreach copy $copies {
        set master [[[ord::get_db_block] findInst [get_full_name $copy]] getMaster]
        if {![$master isBlock]} { fail "[get_full_name $copy] is not linked to the abstract of $block" }
    }
    foreach corner $corners {
        if {[get_lib_cells -quiet ${block}_$corner/$block] eq ""} { fail "no timing view of $block at the $corner corner" }
    }
}

# own abstract and timing views against the netlist's ports
proc names {objects} { lsort [lmap object $objects { get_full_name $object }] }
set ports [names [get_ports *]]
set pins {}
foreach term [[[ord::get_db] findMaster $level] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} { lappend pins [$term getName] }
}
if {[lsort $pins] ne $ports} { fail "$own_lef has other pins than the netlist's [llength $ports] ports" }
foreach lib $own_libs corner $corners {
    step "Liberty of $level" { read_liberty $lib }
    set lib_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {
        if {[$pin is_bus]} continue
        get_name $pin
    }]]
    if {$lib_pins ne $ports} { fail "$lib has other pins than the netlist's [llength $ports] ports" }
}
note "$level: [llength [get_cells *]] instances, [llength $ports] ports, abstract and timing views agree with the netlist"

# parasitics and constraints of each mode and corner
foreach corner $corners spef $spefs {
    step "SPEF $corner" { read_spef -name $corner $spef }
}
foreach mode $modes sdc $sdcs {
    step "SDC $mode" { read_sdc -mode $mode $sdc }
    foreach corner $corners {
        step "scene ${mode}_$corner" {
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
        }
    }
}

# annotation
# report_parasitic_annotation counts the first scene alone, so at each corner every net with a
# load must also have wire capacitance. Nets without a load (unused outputs of macros, carries
# and spare bits) have no wires and are left out.
proc has_load {net} {
    expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

proc net_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { return [get_nets -quiet -of_objects $pin] }
    return [get_nets -quiet $name]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $out/annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    fail "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[has_load [net_of $name]]} { lappend missing $name }
}
if {[llength $missing]} { fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]" }
if {$partial} { fail "$partial drivers have parasitics on part of their net" }

set nets [get_nets *]
foreach corner $corners {
    set scene [sta::find_scene func_$corner]
    set bare 0
    set missing {}
    foreach net $nets {
        if {[$net wire_capacitance $scene max] > 0} continue
        if {[has_load $net]} { lappend missing [get_full_name $net] } else { incr bare }
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets have no parasitics at the $corner corner, first [lindex $missing 0]"
    }
    note "$corner: parasitics on every loaded net, $bare nets without a load"
}

# timing of each scene
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        foreach value [list $setup $hold] {
            if {![string is double -strict $value] || abs($value) > 1e6} { fail "no timed path in $scene" }
        }
        note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $scene $setup $hold]
    }
}
report_checks -path_delay max -scenes func_slow -digits 1 > $out/setup_func_slow.rpt
report_checks -path_delay min -scenes func_fast -digits 1 > $out/hold_func_fast.rpt

set file [open $out/summary.rpt w]
puts $file [join $summary \n]
puts $file "handoff_readback: PASS"
close $file
puts "handoff_readback: PASS, $level"
