# times in ps, loads in fF

# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# test controls
# scan_en and test_mode are static in functional operation, so the scan
# multiplexers and the clock-gate test enables are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports {psum_valid psum_data[*] scan_out[*]}]
set_load 4 [get_ports {probe_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine to partition input registers
set broadcast [get_ports {rst_n smp_valid smp_data[*] coef_valid coef_slot[*] coef_data[*] coef_update cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 270 $broadcast
set_input_delay {*}$outside -min 15 $broadcast

# partial sums to spine registers
set partial_sums [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}$outside -max 175 $partial_sums
set_output_delay {*}$outside -min -10 $partial_sums

# probe word feedthrough
# probe_in leaves the spine's assembly register and probe_out is captured by
# the output register beside the outer edge, so the path through the
# partition is bounded by what these two budgets leave of the period.
set_input_delay {*}$outside -max 270 [get_ports {probe_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {probe_in[*]}]
set_output_delay {*}$outside -max 55 [get_ports {probe_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {probe_out[*]}]

# scan chain ends
# The top gives its core scan ports half of the core period (400 ps) and takes up to 95 ps from
# a copy's scan_out pin to its port, so a chain's last flop must reach the pin 505 ps before
# the capturing edge.
set_input_delay {*}$outside -max 270 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 505 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
