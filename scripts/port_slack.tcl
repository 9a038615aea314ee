set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set partitions $::env(PARTITIONS)
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]
file delete $report_path

proc fail {text} {
    puts "port_slack: FAIL, $text"
    exit 1
}

# Setup is taken at the slow corner and hold at the fast one.
switch $corner {
    slow { set check setup; set min_max max }
    fast { set check hold; set min_max min }
    default { fail "no check at the $corner corner" }
}

# inputs
set libs $::env(LIBS)
set sdc constraints/${top}_$mode.sdc
set inputs [concat $libs $sdc $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF)]
foreach path $inputs {
    if {![file readable $path]} { fail "missing $path" }
}

# both levels, linked flat
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} { fail "$top does not link" }
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "cluster_partition"} {
        fail "$name is not linked to the partition's netlist"
    }
}

# parasitics
# Read again after the SDC, whose arrival queries leave reduced wire models behind.
proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach name $partitions { read_spef -path $name $::env(PARTITION_SPEF) }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
if {$mode ne "func"} {
    source flow/test_clock_gates.tcl
    puts "[file rootname [file tail [info script]]]: SE held at 0 on [open_test_clock_gates] clock gates in $mode"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# annotation
# Drivers whose net reaches no other pin or port have no wires, and are the only ones allowed
# without parasitics.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[has_load $name]} { lappend missing $name }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# port groups
# The first group whose pattern and direction match a port takes it. Every port must land in a
# group, so that a new port can't go unreported. Clocks and ports held by case analysis carry
# no data and are only checked to be what they are listed as.
set top_groups {
    clk,reg_clk          in  {clk reg_clk}   clock
    rst_n,reg_rst_n      in  {rst_n reg_rst_n} reset
    scan_en,test_mode    in  {scan_en test_mode} constant
    smp_*                in  smp_*           data
    coef_*               in  coef_*          data
    coef_*               out coef_*          data
    probe_*              out probe_*         data
    reg_*                in  reg_*           data
    reg_*                out reg_*           data
    scan_in*             in  scan_in*        data
    scan_out*            out scan_out*       data
}
set partition_groups {
    clk                  in  clk             clock
    scan_en,test_mode    in  {scan_en test_mode} constant
    rst_n                in  rst_n           data
    smp_*                in  smp_*           data
    coef_*               in  coef_*          data
    cfg_*                in  cfg_*           data
    probe_in*            in  probe_in*       data
    scan_in*             in  scan_in*        data
    psum_*               out psum_*          data
    probe_out*           out probe_out*      data
    scan_out*            out scan_out*       data
}

# In shift mode only the scan chains move, so only their groups are measured.
proc measured {label} {
    global mode
    expr {$mode ne "shift" || [string match scan_* $label]}
}

proc port_name {object} {
    lindex [split [get_full_name $object] /] end
}

proc direction_of {object} {
    expr {[get_property $object direction] eq "output" ? "out" : "in"}
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# {group index} of each object, by its port name and direction
proc sort_into {specification objects} {
    set found {}
    foreach object $objects {
        set name [port_name $object]
        set base [regsub {\[\d+\]$} $name {}]
        set index 0
        set placed 0
        foreach {label direction patterns kind} $specification {
            if {[direction_of $object] eq $direction && [matches $patterns $base]} {
                dict lappend found $index $object
                set placed 1
                break
            }
            incr index
        }
        if {!$placed} { fail "port $name ([direction_of $object]) is in no group" }
    }
    return $found
}

# A clock group must carry a clock on the net behind each pin, and a group held by case
# analysis must see no timed path.
proc carries_clock {object} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $object]]] {
        if {[sta::is_clock [sta::find_pin [get_full_name $pin]]]} { return 1 }
    }
    return 0
}

proc verify {kind objects} {
    global min_max
    if {$kind eq "clock"} {
        foreach object $objects {
            if {![carries_clock $object]} { fail "[get_full_name $object] is listed as a clock but carries none" }
        }
    } elseif {[llength [find_timing_paths -path_delay $min_max -through $objects]]} {
        fail "[get_full_name [lindex $objects 0]] is listed as held by case analysis but has timed paths"
    }
}

# A path's pins run from its end back to the clock source, and the first data pin from the
# source side is its start.
proc start_of {path} {
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} { return [get_full_name $pin] }
    }
    return -
}

# {slack start end} of the worst path, or nothing
proc worst {arguments} {
    global min_max
    set found {}
    foreach path_end [find_timing_paths -path_delay $min_max {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::format_time [$path_end slack] 1]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "slack '$slack' at [get_full_name [$path_end pin]] is no figure"
        }
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [start_of [$path_end path]] [get_full_name [$path_end pin]]]
        }
    }
    return $found
}

set rows {}

# top ports
set sorted [sort_into $top_groups [get_ports *]]
set index 0
foreach {label direction patterns kind} $top_groups {
    set ports [expr {[dict exists $sorted $index] ? [dict get $sorted $index] : {}}]
    incr index
    if {![llength $ports]} { fail "no top port matches $label ($direction)" }
    if {$kind in {clock constant}} {
        verify $kind $ports
        lappend rows [list top $label $direction [llength $ports] $kind - - -]
        continue
    }
    if {![measured $label]} continue
    set found [worst [list [expr {$direction eq "in" ? "-from" : "-to"}] $ports]]
    if {$found eq "" && $kind eq "reset" && $check eq "hold"} {
        lappend rows [list top $label $direction [llength $ports] "no hold check" - - -]
        continue
    }
    if {$found eq ""} { fail "no timed path from or to the top's $label ($direction)" }
    lassign $found slack start end
    lappend rows [list top $label $direction [llength $ports] $slack - $start $end]
}

# partition ports, through each copy's boundary pins
set index 0
set sorted {}
foreach name $partitions {
    dict set sorted $name [sort_into $partition_groups [get_pins $name/*]]
}
foreach {label direction patterns kind} $partition_groups {
    set worst_found {}
    set copies {}
    foreach name $partitions {
        set pins [expr {[dict exists $sorted $name $index] ? [dict get $sorted $name $index] : {}}]
        if {![llength $pins]} { fail "no pin of $name matches $label ($direction)" }
        if {$kind ne "data"} {
            verify $kind $pins
        } elseif {[measured $label]} {
            set found [worst [list -through $pins]]
            lappend copies [expr {$found eq "" ? "-" : [lindex $found 0]}]
            if {$found ne "" && ($worst_found eq "" || [lindex $found 0] < [lindex $worst_found 0])} {
                set worst_found [list {*}$found $name]
            }
        }
    }
    incr index
    if {$kind ne "data"} {
        lappend rows [list partition $label $direction [llength $pins] $kind - - -]
        continue
    }
    if {![measured $label]} continue
    if {$worst_found eq ""} { fail "no timed path through any copy's $label ($direction)" }
    lassign $worst_found slack start end copy
    lappend rows [list partition $label $direction [llength $pins] $slack $copy $start $end $copies]
}

# report
set report [open $report_path w]
puts $report "$check slack in ps, mode $mode, $corner corner, worst path from or to each port group"
puts $report "the partition's groups through the boundary pins of [join $partitions {, }], worst copy named, each copy after it"
if {$mode eq "shift"} { puts $report "only the scan groups, which alone move in this mode" }
foreach path [lrange $inputs [llength $libs] end] {
    puts $report "input $path"
}
puts $report [format "%-9s %-18s %-3s %5s %9s %-13s %s" level group dir ports slack copy "copies; worst path"]
foreach row $rows {
    lassign $row level label direction count slack copy start end copies
    set path [expr {$start eq "-" ? "" : "$start -> $end"}]
    if {[llength $copies]} { set path "[join $copies { }]; $path" }
    puts $report [format "%-9s %-18s %-3s %5s %9s %-13s %s" $level $label $direction $count $slack $copy $path]
}
close $report
puts "port_slack: $mode $corner $check, [llength $rows] groups"
