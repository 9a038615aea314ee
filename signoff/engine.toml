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

# register-port scan chain
[[timing.port]]
name = ["scan_in[10]", "scan_out[10]"]
modes = ["func", "shift"]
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
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
