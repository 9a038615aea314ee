source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. partition scan.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/pdn/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# first placement, then chains by location
# Chains 8 and 9 take the clk flops and chain 10 the reg_clk flops. No chain may end on the
# first stage of a synchronizer, so such a tail trades places with the flop before it.
global_placement -density $place_density

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc stitch_chain {index members} {
    set tail [lindex $members end]
    if {[string match *.meta* [$tail getName]]} {
        set members [lreplace $members end-1 end $tail [lindex $members end-1]]
    }
    set net [chain_head $index]
    foreach inst $members {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        set net [flop_output $inst]
    }
    set port [chain_tail $index]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
    }
    $port connect $net
    puts "chain $index: [llength $members] flops"
}

# The east strip's flops form one stretch of chain 9, run north to south, so that the chain
# crosses the east pair once and ends near the south pins.
set spine_flops {}
set strip_flops {}
set port_flops {}
foreach inst [flops_by_location 5.4] {
    set group [$inst getGroup]
    if {[clock_source $inst] eq "reg_clk"} {
        lappend port_flops $inst
    } elseif {$group ne "NULL" && [$group getName] eq "east_strip"} {
        lappend strip_flops $inst
    } else {
        lappend spine_flops $inst
    }
}
set core_flops [concat $spine_flops [lreverse $strip_flops]]
set half [expr {([llength $core_flops] + 1) / 2}]
stitch_chain 8 [lrange $core_flops 0 [expr {$half - 1}]]
stitch_chain 9 [lrange $core_flops $half end]
stitch_chain 10 $port_flops

# port buffers
# buffer_ports passes over the inputs under case analysis, so these get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer_cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# scan enable branches
# Placement buffers scan_en for slew alone, in one run through the spine's flops, which once
# reached a copy's pin 1.4 ns after the port and its last flop 2.02 ns after it, past the
# tester's 2.0 ns. The port buffer now drives two fixed buffers, one for the copies' pins and
# one for the spine.
set copies_buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins u_partition*/scan_en] \
    -buffer_name scan_en_copies -net_name scan_en_copies]
set enable_net [get_nets -of_objects [get_pins -of_objects $copies_buffer -filter "direction == input"]]
set spine_loads {}
foreach pin [get_pins -of_objects $enable_net -filter "direction == input"] {
    if {[get_cells -of_objects $pin] ne $copies_buffer} { lappend spine_loads $pin }
}
set spine_buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $spine_loads \
    -buffer_name scan_en_spine -net_name scan_en_spine]
set_dont_touch [list $copies_buffer $spine_buffer]
global_connect
claim_gates east_strip

# timing-driven placement
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)

# second pass
# Repair buffers join no band, so they are given to the bands they serve and placed again inside
# them before the last repair.
foreach group [$block getGroups] { claim_gates [$group getName] }
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_TIMING_ARGS)
foreach group [$block getGroups] { claim_gates [$group getName] }

# spare groups, once the registers have their places
insert_spare_groups $spare_cover $spare_edge_keepout
global_connect
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set out $build/place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_wns -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_worst_slack -max -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# grid drop with the placed cells
# The partitions draw no power here, so the figures check the grid's connections and are no
# measure of its drop.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} { analyze_power_grid -net $net }

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
