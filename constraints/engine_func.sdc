# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# functional mode: scan shift off and the reset synchronizers and clock gates in normal use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the cluster tables have a typical view only, so they get twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [get_ports coef_tready]
set_load 4 [get_ports {probe_valid probe_data[*]}]
set_load 8 [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# samples
set_input_delay {*}$core -max 330 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*]}]

# coefficient stream
set_input_delay {*}$core -max 470 [get_ports {coef_tvalid coef_tdata[*] coef_tlast}]
set_input_delay {*}$core -min 0 [get_ports {coef_tvalid coef_tdata[*] coef_tlast}]
set_output_delay {*}$core -max 470 [get_ports coef_tready]
set_output_delay {*}$core -min 0 [get_ports coef_tready]

# probe word
set_output_delay {*}$core -max 380 [get_ports {probe_valid probe_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {probe_valid probe_data[*]}]

# register port
set_input_delay {*}$register_port -max 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
# Chains 0 to 9 hold clk flops and chain 10 the reg_clk flops. The chains only shift in the shift
# mode, so here their ports get half of the core period to keep the first and last flop of each
# chain near its pin.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 4500 [get_ports {scan_in[10]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$register_port -max 4500 [get_ports {scan_out[10]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[10]}]

# clock domain crossings
# clk and reg_clk are asynchronous. The request and acknowledge cross through two-flop
# synchronizers and the address and data are held stable while they cross, so every path
# between the clocks is bounded to one core period and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through the reset synchronizers
# of their own domains, so they carry no clock. Their paths, including the forced-low of
# coef_tready and probe_valid and reg_rst_n's gate on the request into the core's synchronizer,
# are bounded to one core period and have no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n forces reg_ack low through one gate, at any time and unrelated to reg_clk. A bound
# from the port would be taken less the 4.5 ns output delay of reg_ack and could never be met,
# so this one port-to-port path is left untimed.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
