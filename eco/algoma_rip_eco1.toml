include = ["signoff/algoma_rip.limits.toml", "signoff/algoma_rip.common.toml"]
design = "eco/design.json"

[vars]
models = "build/eco1/src/rtl/models"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/9_final.odb"
gds = "build/eco1/9_final.gds"

# metal-only ECO of the routed base: start database and goals
[frozen]
start = "build/algoma_rip/9_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c27_sdfh_0"]
reason = "the spare flip-flop that holds ERRORS bit 1 joins the leaf of the ungated core_clk tree that clocks the head of its scan link; it is the tree's only new sink"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 22 nets of the change, the two tie nets that lose pins, and the neighbours that the router moves
# (41 in run r26's ECO)
[[goal]]
figure = "nets_rerouted"
max = 80
