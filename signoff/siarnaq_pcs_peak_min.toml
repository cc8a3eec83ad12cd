include = ["signoff/siarnaq_pcs.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "eco/peak_min.json"

[vars]
power_sources = "signoff/power_sources.toml"
flow_build = "build/flow"
constraints = "constraints"
eco_build = "build/peak_min"

# The patched copy's synthesis is the reference of equiv, and the ECO layout is
# judged.
[files]
synth = "build/peak_min/synth/siarnaq_pcs.v"
def = "$eco_build/final/siarnaq_pcs.def"
gds = "$eco_build/final/siarnaq_pcs.gds"

[power]
workload = "test=workload"

# ECO

# The ECO starts from release 1.1's routed layout and may add cells and wires
# only. Fillers that give way to the new cells are listed in the run record, since
# the placement item does not judge physical cells.
[frozen]
start = "build/flow/final/siarnaq_pcs.def"
keep = ["placement", "pins", "pin_order", "outline"]

# Twice the estimates derived in the run record of the ECO: 150 cells (the added
# logic, its clock leaf, taps and the repeaters of about 2 mm of min_peak wires)
# and 245 nets (one for each new cell's output and the existing nets that the new
# logic reads or cuts).
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 490
