include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# the partition's views; CI points them at the placed partition's
[vars]
partition_views = "build/cluster_partition/abstract"

[files]
synth = "build/engine/synth/netlist.v"
def = "build/engine/final/final.def"
gds = "build/engine/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine_capture.sdc"]

[[macro]]
name = "cluster_partition"
lef = "$partition_views/cluster_partition.lef"
gds = "build/cluster_partition/final/final.gds"
lib = { slow = "$partition_views/cluster_partition_slow.lib", typical = "$partition_views/cluster_partition_typical.lib", fast = "$partition_views/cluster_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# clock-domain crossings of the register port and the resets
# The port and the register file exchange a four-phase request and acknowledge,
# each through a two-flop synchronizer. The address, direction and write data
# are held from before the request rises until the acknowledge falls, and the
# read data from before the acknowledge rises until the request falls; the
# assertions request_held and read_data_held, bound into the RTL from
# tests/assertions, check that in every run of the bench in the four-state
# simulator (make bench-sim).
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.core_ack"]
reason = "four-phase request and acknowledge between reg_clk and clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "request fields held while the request is up; the register file takes them only while its synchronized request is up and before it acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_rdata"]
reason = "read data written one core edge before the acknowledge rises and held until the next request; the port takes them when its synchronized acknowledge rises"

# The resets are asserted asynchronously and released through reset_sync. In
# test mode its bypass hands the pin to the logic, so the entries hold for the
# functional mode only.
# In capture the tester drives both resets as inputs of their own clocks, and the bypass passes
# them straight to the logic.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode bypasses u_core_reset; the tester drives rst_n as an input of clk, and pulses clk and reg_clk in separate capture cycles"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses u_port_reset; the tester drives reg_rst_n as an input of reg_clk, and pulses clk and reg_clk in separate capture cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset released through u_port_reset"

# reserved bits of the register write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field of the interface specification (Registers) is wider than bits 9:0 and 25:16, so write-data bits 15:10 and 31:26 are reserved and ignored"

# register-port scan chain
[[timing.port]]
name = ["scan_in[10]", "scan_out[10]"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# core scan chains and test mode
# In the functional mode these ports carry half of the core period, which keeps
# each chain's first and last flop near its pin.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# core reset in capture, driven by the tester like the other inputs of clk
[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

# power feed points under the assumed bump array: each rail's bumps 50 um apart, the two
# grids half a pitch apart, a 16 um pad on each bump joining the M9 straps of its rail under it.
# Generated by scripts/bump_sources.py from the routed layout (make bump-sources checks it).
# Power is taken over the workload's sustained output, from its first probe word at
# 14,651.8 ns to its last at 22,675.7 ns. The 14.6 us before it are register writes, priming
# and ring fill, in which the gated macros stand idle, so the whole run would read low.
[power]
from_ns = 14651.0
to_ns = 22676.0

# VDD: 180 points
sources.VDD = [["M9", 8.750, 30.320], ["M9", 8.750, 36.320], ["M9", 8.750, 42.320], ["M9", 13.750, 30.320], ["M9", 13.750, 36.320], ["M9", 13.750, 42.320], ["M9", 18.750, 30.320], ["M9", 18.750, 36.320], ["M9", 18.750, 42.320], ["M9", 8.750, 80.320], ["M9", 8.750, 86.320], ["M9", 8.750, 92.320], ["M9", 13.750, 80.320], ["M9", 13.750, 86.320], ["M9", 13.750, 92.320], ["M9", 18.750, 80.320], ["M9", 18.750, 86.320], ["M9", 18.750, 92.320], ["M9", 8.750, 130.320], ["M9", 8.750, 136.320], ["M9", 8.750, 142.320], ["M9", 13.750, 130.320], ["M9", 13.750, 136.320], ["M9", 13.750, 142.320], ["M9", 18.750, 130.320], ["M9", 18.750, 136.320], ["M9", 18.750, 142.320], ["M9", 8.750, 180.320], ["M9", 8.750, 186.320], ["M9", 8.750, 192.320], ["M9", 13.750, 180.320], ["M9", 13.750, 186.320], ["M9", 13.750, 192.320], ["M9", 18.750, 180.320], ["M9", 18.750, 186.320], ["M9", 18.750, 192.320], ["M9", 58.750, 30.320], ["M9", 58.750, 36.320], ["M9", 58.750, 42.320], ["M9", 63.750, 30.320], ["M9", 63.750, 36.320], ["M9", 63.750, 42.320], ["M9", 68.750, 30.320], ["M9", 68.750, 36.320], ["M9", 68.750, 42.320], ["M9", 58.750, 80.320], ["M9", 58.750, 86.320], ["M9", 58.750, 92.320], ["M9", 63.750, 80.320], ["M9", 63.750, 86.320], ["M9", 63.750, 92.320], ["M9", 68.750, 80.320], ["M9", 68.750, 86.320], ["M9", 68.750, 92.320], ["M9", 58.750, 130.320], ["M9", 58.750, 136.320], ["M9", 58.750, 142.320], ["M9", 63.750, 130.320], ["M9", 63.750, 136.320], ["M9", 63.750, 142.320], ["M9", 68.750, 130.320], ["M9", 68.750, 136.320], ["M9", 68.750, 142.320], ["M9", 58.750, 180.320], ["M9", 58.750, 186.320], ["M9", 58.750, 192.320], ["M9", 63.750, 180.320], ["M9", 63.750, 186.320], ["M9", 63.750, 192.320], ["M9", 68.750, 180.320], ["M9", 68.750, 186.320], ["M9", 68.750, 192.320], ["M9", 108.750, 30.320], ["M9", 108.750, 36.320], ["M9", 108.750, 42.320], ["M9", 113.750, 30.320], ["M9", 113.750, 36.320], ["M9", 113.750, 42.320], ["M9", 118.750, 30.320], ["M9", 118.750, 36.320], ["M9", 118.750, 42.320], ["M9", 108.750, 80.320], ["M9", 108.750, 86.320], ["M9", 108.750, 92.320], ["M9", 113.750, 80.320], ["M9", 113.750, 86.320], ["M9", 113.750, 92.320], ["M9", 118.750, 80.320], ["M9", 118.750, 86.320], ["M9", 118.750, 92.320], ["M9", 108.750, 130.320], ["M9", 108.750, 136.320], ["M9", 108.750, 142.320], ["M9", 113.750, 130.320], ["M9", 113.750, 136.320], ["M9", 113.750, 142.320], ["M9", 118.750, 130.320], ["M9", 118.750, 136.320], ["M9", 118.750, 142.320], ["M9", 108.750, 180.320], ["M9", 108.750, 186.320], ["M9", 108.750, 192.320], ["M9", 113.750, 180.320], ["M9", 113.750, 186.320], ["M9", 113.750, 192.320], ["M9", 118.750, 180.320], ["M9", 118.750, 186.320], ["M9", 118.750, 192.320], ["M9", 158.750, 30.320], ["M9", 158.750, 36.320], ["M9", 158.750, 42.320], ["M9", 163.750, 30.320], ["M9", 163.750, 36.320], ["M9", 163.750, 42.320], ["M9", 168.750, 30.320], ["M9", 168.750, 36.320], ["M9", 168.750, 42.320], ["M9", 158.750, 80.320], ["M9", 158.750, 86.320], ["M9", 158.750, 92.320], ["M9", 163.750, 80.320], ["M9", 163.750, 86.320], ["M9", 163.750, 92.320], ["M9", 168.750, 80.320], ["M9", 168.750, 86.320], ["M9", 168.750, 92.320], ["M9", 158.750, 130.320], ["M9", 158.750, 136.320], ["M9", 158.750, 142.320], ["M9", 163.750, 130.320], ["M9", 163.750, 136.320], ["M9", 163.750, 142.320], ["M9", 168.750, 130.320], ["M9", 168.750, 136.320], ["M9", 168.750, 142.320], ["M9", 158.750, 180.320], ["M9", 158.750, 186.320], ["M9", 158.750, 192.320], ["M9", 163.750, 180.320], ["M9", 163.750, 186.320], ["M9", 163.750, 192.320], ["M9", 168.750, 180.320], ["M9", 168.750, 186.320], ["M9", 168.750, 192.320], ["M9", 208.750, 30.320], ["M9", 208.750, 36.320], ["M9", 208.750, 42.320], ["M9", 213.750, 30.320], ["M9", 213.750, 36.320], ["M9", 213.750, 42.320], ["M9", 218.750, 30.320], ["M9", 218.750, 36.320], ["M9", 218.750, 42.320], ["M9", 208.750, 80.320], ["M9", 208.750, 86.320], ["M9", 208.750, 92.320], ["M9", 213.750, 80.320], ["M9", 213.750, 86.320], ["M9", 213.750, 92.320], ["M9", 218.750, 80.320], ["M9", 218.750, 86.320], ["M9", 218.750, 92.320], ["M9", 208.750, 130.320], ["M9", 208.750, 136.320], ["M9", 208.750, 142.320], ["M9", 213.750, 130.320], ["M9", 213.750, 136.320], ["M9", 213.750, 142.320], ["M9", 218.750, 130.320], ["M9", 218.750, 136.320], ["M9", 218.750, 142.320], ["M9", 208.750, 180.320], ["M9", 208.750, 186.320], ["M9", 208.750, 192.320], ["M9", 213.750, 180.320], ["M9", 213.750, 186.320], ["M9", 213.750, 192.320], ["M9", 218.750, 180.320], ["M9", 218.750, 186.320], ["M9", 218.750, 192.320]]
# VSS: 180 points
sources.VSS = [["M9", 31.250, 5.320], ["M9", 31.250, 11.320], ["M9", 31.250, 17.320], ["M9", 36.250, 5.320], ["M9", 36.250, 11.320], ["M9", 36.250, 17.320], ["M9", 41.250, 5.320], ["M9", 41.250, 11.320], ["M9", 41.250, 17.320], ["M9", 31.250, 55.320], ["M9", 31.250, 61.320], ["M9", 31.250, 67.320], ["M9", 36.250, 55.320], ["M9", 36.250, 61.320], ["M9", 36.250, 67.320], ["M9", 41.250, 55.320], ["M9", 41.250, 61.320], ["M9", 41.250, 67.320], ["M9", 31.250, 105.320], ["M9", 31.250, 111.320], ["M9", 31.250, 117.320], ["M9", 36.250, 105.320], ["M9", 36.250, 111.320], ["M9", 36.250, 117.320], ["M9", 41.250, 105.320], ["M9", 41.250, 111.320], ["M9", 41.250, 117.320], ["M9", 31.250, 155.320], ["M9", 31.250, 161.320], ["M9", 31.250, 167.320], ["M9", 36.250, 155.320], ["M9", 36.250, 161.320], ["M9", 36.250, 167.320], ["M9", 41.250, 155.320], ["M9", 41.250, 161.320], ["M9", 41.250, 167.320], ["M9", 81.250, 5.320], ["M9", 81.250, 11.320], ["M9", 81.250, 17.320], ["M9", 86.250, 5.320], ["M9", 86.250, 11.320], ["M9", 86.250, 17.320], ["M9", 91.250, 5.320], ["M9", 91.250, 11.320], ["M9", 91.250, 17.320], ["M9", 81.250, 55.320], ["M9", 81.250, 61.320], ["M9", 81.250, 67.320], ["M9", 86.250, 55.320], ["M9", 86.250, 61.320], ["M9", 86.250, 67.320], ["M9", 91.250, 55.320], ["M9", 91.250, 61.320], ["M9", 91.250, 67.320], ["M9", 81.250, 105.320], ["M9", 81.250, 111.320], ["M9", 81.250, 117.320], ["M9", 86.250, 105.320], ["M9", 86.250, 111.320], ["M9", 86.250, 117.320], ["M9", 91.250, 105.320], ["M9", 91.250, 111.320], ["M9", 91.250, 117.320], ["M9", 81.250, 155.320], ["M9", 81.250, 161.320], ["M9", 81.250, 167.320], ["M9", 86.250, 155.320], ["M9", 86.250, 161.320], ["M9", 86.250, 167.320], ["M9", 91.250, 155.320], ["M9", 91.250, 161.320], ["M9", 91.250, 167.320], ["M9", 131.250, 5.320], ["M9", 131.250, 11.320], ["M9", 131.250, 17.320], ["M9", 136.250, 5.320], ["M9", 136.250, 11.320], ["M9", 136.250, 17.320], ["M9", 141.250, 5.320], ["M9", 141.250, 11.320], ["M9", 141.250, 17.320], ["M9", 131.250, 55.320], ["M9", 131.250, 61.320], ["M9", 131.250, 67.320], ["M9", 136.250, 55.320], ["M9", 136.250, 61.320], ["M9", 136.250, 67.320], ["M9", 141.250, 55.320], ["M9", 141.250, 61.320], ["M9", 141.250, 67.320], ["M9", 131.250, 105.320], ["M9", 131.250, 111.320], ["M9", 131.250, 117.320], ["M9", 136.250, 105.320], ["M9", 136.250, 111.320], ["M9", 136.250, 117.320], ["M9", 141.250, 105.320], ["M9", 141.250, 111.320], ["M9", 141.250, 117.320], ["M9", 131.250, 155.320], ["M9", 131.250, 161.320], ["M9", 131.250, 167.320], ["M9", 136.250, 155.320], ["M9", 136.250, 161.320], ["M9", 136.250, 167.320], ["M9", 141.250, 155.320], ["M9", 141.250, 161.320], ["M9", 141.250, 167.320], ["M9", 181.250, 5.320], ["M9", 181.250, 11.320], ["M9", 181.250, 17.320], ["M9", 186.250, 5.320], ["M9", 186.250, 11.320], ["M9", 186.250, 17.320], ["M9", 191.250, 5.320], ["M9", 191.250, 11.320], ["M9", 191.250, 17.320], ["M9", 181.250, 55.320], ["M9", 181.250, 61.320], ["M9", 181.250, 67.320], ["M9", 186.250, 55.320], ["M9", 186.250, 61.320], ["M9", 186.250, 67.320], ["M9", 191.250, 55.320], ["M9", 191.250, 61.320], ["M9", 191.250, 67.320], ["M9", 181.250, 105.320], ["M9", 181.250, 111.320], ["M9", 181.250, 117.320], ["M9", 186.250, 105.320], ["M9", 186.250, 111.320], ["M9", 186.250, 117.320], ["M9", 191.250, 105.320], ["M9", 191.250, 111.320], ["M9", 191.250, 117.320], ["M9", 181.250, 155.320], ["M9", 181.250, 161.320], ["M9", 181.250, 167.320], ["M9", 186.250, 155.320], ["M9", 186.250, 161.320], ["M9", 186.250, 167.320], ["M9", 191.250, 155.320], ["M9", 191.250, 161.320], ["M9", 191.250, 167.320], ["M9", 231.250, 5.320], ["M9", 231.250, 11.320], ["M9", 231.250, 17.320], ["M9", 236.250, 5.320], ["M9", 236.250, 11.320], ["M9", 236.250, 17.320], ["M9", 241.250, 5.320], ["M9", 241.250, 11.320], ["M9", 241.250, 17.320], ["M9", 231.250, 55.320], ["M9", 231.250, 61.320], ["M9", 231.250, 67.320], ["M9", 236.250, 55.320], ["M9", 236.250, 61.320], ["M9", 236.250, 67.320], ["M9", 241.250, 55.320], ["M9", 241.250, 61.320], ["M9", 241.250, 67.320], ["M9", 231.250, 105.320], ["M9", 231.250, 111.320], ["M9", 231.250, 117.320], ["M9", 236.250, 105.320], ["M9", 236.250, 111.320], ["M9", 236.250, 117.320], ["M9", 241.250, 105.320], ["M9", 241.250, 111.320], ["M9", 241.250, 117.320], ["M9", 231.250, 155.320], ["M9", 231.250, 161.320], ["M9", 231.250, 167.320], ["M9", 236.250, 155.320], ["M9", 236.250, 161.320], ["M9", 236.250, 167.320], ["M9", 241.250, 155.320], ["M9", 241.250, 161.320], ["M9", 241.250, 167.320]]
