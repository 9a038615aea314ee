include = "signoff/cluster_partition.limits.toml"
design = "designs/cluster_partition.json"

# coefficient operations in orders that the spine never sends, which reach the slots' staging
# gates; it counts for the mutant draw, though not at a release
[[extra_bench]]
top = "partition_tb"
files = ["tb/partition_tb_pkg.sv", "tb/partition_tb.sv"]
plusargs = ["+test=spine_order", "+test=stage_order", "+test=stage_random +seed=1", "+test=stage_random +seed=2"]

[files]
synth = "build/cluster_partition/synth/netlist.v"
def = "build/cluster_partition/final/final.def"
gds = "build/cluster_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster_partition_capture.sdc"]

# port budgets, derived in the plan
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.010, 4.0]
load_ff = 8.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "smp_*", "coef_*", "cfg_*", "probe_in*", "scan_in*"]
input_ns = [0.015, 0.270]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["psum_*"]
output_ns = [-0.010, 0.175]
load_ff = 8.0

# the top's 400 ps at its core scan ports and up to 95 ps of its wire
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [-0.010, 0.505]
load_ff = 8.0

[[timing.port]]
name = ["probe_out*"]
output_ns = [-0.040, 0.055]
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the cluster tables of the top, which the bench instantiates around the block
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# power over the workload's sustained output, the window of the top's run
[power]
from_ns = 14647.0
to_ns = 21479.0
