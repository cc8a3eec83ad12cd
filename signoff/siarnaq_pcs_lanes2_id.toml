include = ["signoff/siarnaq_pcs_lanes2.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "eco/lanes2_id.json"

# The two-lane grade with its own ID, judged on the patched copy of the grade's
# sources. The ECO is made on the grade's layout with spares, in build/lanes2/flow.
[vars]
power_sources = "signoff/power_sources_lanes2.toml"
flow_build = "build/lanes2/flow"
constraints = "constraints"
eco_build = "build/lanes2_id"

# The patched copy's synthesis is the reference of equiv.
[files]
synth = "$eco_build/synth/siarnaq_pcs_lanes2.v"
def = "$eco_build/final/siarnaq_pcs_lanes2.def"
gds = "$eco_build/final/siarnaq_pcs_lanes2.gds"

[power]
workload = "test=workload"

# ECO

# A metal-only change of the grade's layout with spares: no cell is added, moved or
# resized, and the changed nets are routed on met1 and met2 alone, so every layer
# from via2 up keeps the base layout's shapes.
[frozen]
start = "$flow_build/final/siarnaq_pcs_lanes2.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via2", "met3", "via3", "met4", "via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twice the estimate of the ECO's run record (19 nets): the four index nets and the
# read's hold, the two old next-state nets, the two islands' tie nets and ten new
# nets
[[goal]]
figure = "nets_rerouted"
max = 38
