# every mode at both corners
# The flow builds the tree on the functional constraints alone. After it, each mode's file is read
# into a mode of its own with a scene at each corner, so that every repair holds all of them.
source [file join [file dirname [info script]] test_clock_gates.tcl]
set command_mode [sta::cmd_mode_name]
foreach mode {func shift capture} {
    read_sdc -mode $mode constraints/${design}_$mode.sdc
    if {$mode ne "func"} {
        set_mode $mode
        open_test_clock_gates
        set_mode $command_mode
    }
    define_scene ${mode}_slow -mode $mode -liberty $scene_slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $scene_fast_libs
}
set_propagated_clock [all_clocks]

proc report_scenes {path} {
    set report [open $path w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {$scene in {slow fast}} continue
        foreach delay {max min} {
            with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 1 }
            puts $report "$scene $delay"
            puts $report $text
        }
    }
    close $report
}
