# Read-only timing of a routed layout at another core period.
#
# The layout's netlist and extracted parasitics are timed with the level's own SDC, in which the
# core period, the crossing and reset bounds of one core period and the core scan ports' half of
# the period are set to PERIOD_PS. Every other constraint (port budgets in absolute time,
# uncertainty, OCV) stays as it is. Nothing is written to the layout.
#
# Inputs (environment):
#   LEVEL       partition, top or flat
#   MODE        func, shift or capture
#   PERIOD_PS   the core period to time at
#   CORNER_LIBS the corner's cell libraries; MACRO_LIBS the macros' libraries
#   NETLIST, SPEF                       the level's netlist and parasitics (top or partition)
#   PARTITION_NETLIST, PARTITION_SPEF   flat only: the partition's
#   PARTITION_LIB                       top only: the partition's timing view at the corner
#   OUT         folder for the reports
# Reports: OUT/endpoints.rpt (every failing endpoint), OUT/units.rpt (failing endpoints by unit,
# with the worst path's stage depth), OUT/paths.rpt (the worst path of each failing unit).

set level $::env(LEVEL)
set mode $::env(MODE)
set period $::env(PERIOD_PS)
set out $::env(OUT)
file mkdir $out

proc fail {text} {
    puts "grade_probe: FAIL, $text"
    exit 1
}

set top [expr {$level eq "partition" ? "cluster_partition" : "engine"}]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set sdc constraints/${top}_$mode.sdc
foreach path [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $sdc $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $path]} { fail "missing $path" }
}

# the SDC at the new period
set file [open $sdc]
set text [read $file]
close $file
set changed 0
set lines {}
foreach line [split $text \n] {
    set before $line
    regsub {(create_clock -name clk -period )\d+\M} $line "\\1$period" line
    regsub {^(set_max_delay )\d+\M} $line "\\1$period" line
    if {[regexp {\$core_scan_(in|out)$} $line] && [regexp { -max (\d+) } $line -> value] && $value < 1000} {
        regsub { -max \d+ } $line " -max [expr {$period / 2}] " line
    }
    if {[string match "create_clock -name clk *" $line]} { incr changed }
    lappend lines $line
}
if {$changed != 1} { fail "$sdc has $changed definitions of clk, expected one" }
set probe_sdc $out/${top}_$mode.sdc
set file [open $probe_sdc w]
puts -nonewline $file [join $lines \n]
close $file

suppress_msg 1212
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
switch $level {
    partition {
        read_verilog $::env(NETLIST)
    }
    top {
        read_liberty $::env(PARTITION_LIB)
        read_verilog $::env(NETLIST)
    }
    flat {
        read_verilog $::env(PARTITION_NETLIST)
        read_verilog $::env(NETLIST)
    }
    default { fail "unknown level $level" }
}
if {![link_design $top]} { fail "$top does not link" }
proc read_parasitics {} {
    global level partitions
    read_spef $::env(SPEF)
    if {$level eq "flat"} {
        foreach name $partitions { read_spef -path $name $::env(PARTITION_SPEF) }
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $probe_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# the unit of a pin: the first u_ name in its instance's name below the top or a partition copy
# (generate scopes are skipped), else the instance's first name without its index
proc unit_of {name} {
    set copy ""
    if {[regexp {^(u_partition\d+)/(.*)$} $name -> copy name]} { set copy "$copy/" }
    if {[string first / $name] < 0} { return "${copy}(port)" }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set tokens [split $inst ./]
    foreach token $tokens {
        if {[string match u_* $token]} { return "${copy}[regsub {\[\d+\]$} $token {}]" }
    }
    return "${copy}[regsub {\[.*$} [lindex $tokens 0] {}]"
}

proc start_pin {path} {
    set start ""
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} {
            if {$start eq ""} { set start $pin }
            break
        }
        set start $pin
    }
    return $start
}

# data stages of a path: the cell arcs after the launch
proc stages {path} {
    set cells {}
    foreach pin [$path pins] {
        if {[sta::is_clock $pin]} continue
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[$pin is_driver] } { lappend cells [get_full_name $inst] }
    }
    return [expr {[llength $cells] - 1}]
}

puts "grade_probe: timing"
set worst_slack [format %.1f [worst_slack -max]]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set endpoints [open $out/endpoints.rpt w]
puts $endpoints "# level $level, mode $mode, SS, period $period ps: failing endpoints, worst first"
array set count {}
array set worst {}
array set path_of {}
foreach path_end $ends {
    set slack [sta::format_time [$path_end slack] 1]
    set end [get_full_name [$path_end pin]]
    set start [start_pin [$path_end path]]
    set start_name [expr {$start eq "" ? "-" : [get_full_name $start]}]
    puts $endpoints [format "%8s  %s <- %s" $slack $end $start_name]
    set unit [unit_of $end]
    incr count($unit)
    if {![info exists worst($unit)]} {
        set worst($unit) $slack
        set path_of($unit) $path_end
    }
}
close $endpoints

set units [open $out/units.rpt w]
puts $units "# level $level, mode $mode, SS, period $period ps; worst setup $worst_slack ps, [llength $ends] failing endpoints"
foreach name {NETLIST SPEF PARTITION_NETLIST PARTITION_SPEF PARTITION_LIB} {
    if {[info exists ::env($name)] && ($level eq "flat" || ![string match PARTITION_* $name] || ($level eq "top" && $name eq "PARTITION_LIB"))} {
        puts $units "# read [string tolower $name] $::env($name)"
    }
}
puts $units [format "%-44s %9s %6s %7s  %s" unit worst_ps ends stages "worst path's start"]
foreach unit [lsort -command {apply {{a b} {
    global worst
    expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names worst]] {
    set path [$path_of($unit) path]
    set start [start_pin $path]
    puts $units [format "%-44s %9s %6d %7d  %s" $unit $worst($unit) $count($unit) [stages $path] \
        [expr {$start eq "" ? "-" : [get_full_name $start]}]]
}
close $units

puts "grade_probe: paths"
# The path ends are freed by the next report, so the endpoints are named first.
set worst_pins {}
foreach unit [array names path_of] { lappend worst_pins [get_full_name [$path_of($unit) pin]] }
set paths $out/paths.rpt
file delete $paths
foreach pin $worst_pins {
    set to [get_pins -quiet $pin]
    if {$to eq ""} { set to [get_ports $pin] }
    report_checks -path_delay max -to $to -digits 1 -fields {slew fanout} >> $paths
}
puts "grade_probe: $level $mode period $period worst $worst_slack failing [llength $ends]"
exit 0
