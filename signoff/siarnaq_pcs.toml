include = ["signoff/siarnaq_pcs.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "design.json"

[vars]
power_sources = "signoff/power_sources.toml"
flow_build = "build/flow"
constraints = "constraints"

[files]
synth = "build/flow/synth/siarnaq_pcs.v"
def = "build/flow/final/siarnaq_pcs.def"
gds = "build/flow/final/siarnaq_pcs.gds"

[power]
workload = "test=workload"
