set option [dict create blackbox {} block_libs {} block_lefs {} dont_use {} leak_price {} threads 4 stages {} parameters {} effort medium tries 1 goal balanced]
foreach {name value} $argv { dict set option $name $value }
foreach name {top rtl sdc out} {
    if {![dict exists $option $name]} { error "synth.tcl: $name is required" }
}
set out [dict get $option out]
file mkdir $out

set_thread_count [dict get $option threads]

# libraries
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
foreach lib $env(MACRO_LIBS) { read_liberty $lib }
foreach lib [dict get $option block_libs] { read_liberty $lib }
set_dont_use [dict get $option dont_use]
read_lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)]
foreach lef [dict get $option block_lefs] { read_lef $lef }

# registers as written
# Constant and twin registers are kept because the sign-off RTL check pairs
# registers by name, and the scan swap needs one flop per RTL bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ports
# Ports that only pass a signal on are joined by a wire, because the layout
# puts its own buffer at every port.
set_port_buffer -none
set_tie_cells -per_port

if {[dict get $option leak_price] ne ""} {
    set_layout_estimate -figures [list leak_price [dict get $option leak_price]]
}

# design
set words {}
foreach box [dict get $option blackbox] { lappend words -blackbox $box }
foreach parameter [dict get $option parameters] { lappend words -parameter $parameter }
read_rtl -top [dict get $option top] {*}$words {*}[dict get $option rtl]
read_sdc -read_dir /opt/signoff [dict get $option sdc]

set stages [dict get $option stages]
set effort [list -effort [dict get $option effort] -tries [dict get $option tries] -goal [dict get $option goal]]
if {$stages ne ""} {
    synthesize {*}$effort -stages $stages
} else {
    synthesize {*}$effort
}

# results
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
