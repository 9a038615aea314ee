# clock gates in test modes
# The timer passes no rising edge through an ICG whose SE is held at 1, so in shift and capture
# every register behind a gate would go untimed. Holding SE at 0 here times the same clock arc
# with the enable left free. The constraints keep SE at 1, as the sign-off reads them.
proc open_test_clock_gates {} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] -filter "lib_pin_name==SE"]
    if {![llength $pins]} { error "no clock gate's SE pin found" }
    set_case_analysis 0 $pins
    return [llength $pins]
}
