set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# libraries
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set dont_use $::env(DONT_USE_CELLS)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R

# floorplan
# outline in sites (0.054 um) and rows (0.27 um), margin in um on both grids
set core_sites 1741
set core_rows 348
set core_margin 1.08
set macro_halo 2.0
set outer_strip 15.0
set macro_channel 6.0
set delay_line_macro fakeram_256x64
set weight_macro fakeregfile_128x64

# pins
set pin_pitch_m4 0.192
set probe_pin_span 0.84

# grid
set rail_pitch 0.54
set strap_pitch 5.4

# clock tree and hold
set clock_skew_limit 8
set sink_cluster_diameter 20
set gate_search_radius 40
set gate_tolerance 5
# A move onto a net above a leaf slows every group below it, so three passes left groups moved
# to +2 ps at +11 ps again.
set gate_passes 6
set clock_capacitance_scale 0.8
set subtree_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_slew_limit 45.0
set macro_clock_aim -10.0
set gate_delay_cell BUFx4_ASAP7_75t_R
set gate_delay_step 45.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
# The spare flops' short scan links lose up to 2.7 ps of hold between the repair's estimate and
# extraction, and at 800 ps scan links read 10.5 ps after routing against 12.7 ps on the global
# routes, so the repair aims 15 ps past each hold check.
set hold_margin 15

# placement
set tap_distance 25
set place_density 0.62
set scan_chains 2
set scan_band 5.4

# spare groups: every register within 30 um of a group, none in a feedthrough channel
set spare_distance 30
set spare_cover 30
set spare_edge_keepout 6

# ECO: the layers that a metal-only change may use, M4 and above held
set eco_layers M2-M3
