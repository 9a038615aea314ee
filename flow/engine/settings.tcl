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
set gate_search_radius 40
set gate_tolerance 5
set macro_clock_aim -10.0
set gate_delay_cell BUFx4_ASAP7_75t_R
set gate_delay_step 45.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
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
