include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine_eco.json"

[vars]
partition_views = "build/cluster_partition/abstract"

# synthesis of the patched RTL; the layout is the routed base top with the spares reconnected
[files]
synth = "build/engine_eco/synth/netlist.v"
def = "build/engine_eco/final/final.def"
gds = "build/engine_eco/final/final.gds"

# A metal-only change: every cell, filler, pin and clock-tree cell stays as in the routed base
# top, and the wires, vias and fill of M4 and above with them.
[frozen]
start = "build/engine/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the saturation flag is made from spare cells, reconnected on M1 to M3 alone"

# the plan's goals for the ECO (Saturation flag ECO, Sign-off and goals)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
