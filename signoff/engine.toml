include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"

# the partition's views; CI points them at the placed partition's
[vars]
partition_views = "build/cluster_partition/abstract"

[files]
synth = "build/engine/synth/netlist.v"
def = "build/engine/final/final.def"
gds = "build/engine/final/final.gds"
