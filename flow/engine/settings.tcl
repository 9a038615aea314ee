set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# libraries
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)]
set dont_use $::env(DONT_USE_CELLS)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R

# floorplan in um
set partition_channel 5.4
set west_band 8.1
set column_gap 2.0
set east_band 10.26
set east_strip 4.05
set macro_halo 1.0
set table_master fakeram_256x128
set partition_master cluster_partition

# routing
set signal_layers M2-M7

# clock tree and hold
set clock_skew_limit 15
set gate_split_above 96
set gate_split_size 32
set gate_split_span 16
set gate_split_least 8
set macro_clock_aim -10.0

# designed clk tree: trunk, delay line, leaf groups and their sizes
set trunk_cell BUFx12f_ASAP7_75t_R
set clock_tap_cell BUFx12f_ASAP7_75t_R
set partition_pin_cell BUFx8_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set delay_stages_max 12
set cluster_size 32
set cluster_least 8
set cluster_span 16.0
set cluster_reach 40
set cluster_step 4.0
set clock_slew_limit 45.0
set clock_capacitance_scale 0.8
set clock_trim_window 7.0
set tap_cells {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cluster_delay_cell BUFx2_ASAP7_75t_R
set cluster_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set cluster_cell BUFx8_ASAP7_75t_R
set cluster_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set table_clock_cells {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set register_gate_cell ICGx2_ASAP7_75t_R
set register_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Extraction takes up to 2.6 ps from the repair's hold estimate on the spare flops' short scan
# links, so the repair on the global routes aims 14 ps past each hold check.
set hold_margin 14

# placement
set tap_distance 25
set place_density 0.6

# spare groups: every register within 50 um of a group
# The cover is taken 5 um tighter, because the tree's legalization still moves registers of the
# register block after the groups are placed.
set spare_distance 50
set spare_cover 45
set spare_edge_keepout 0

# ECO: the layers that a metal-only change may use, M4 and above held
set eco_layers M2-M3
