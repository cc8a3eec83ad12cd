include = ["signoff/siarnaq_pcs_lanes2.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "eco/lanes2_id.json"

# The two-lane grade with its own ID, judged on the patched copy of the grade's
# sources. The ECO is made on the grade's layout with spares, in build/lanes2/flow.
[vars]
power_sources = "signoff/power_sources_lanes2.toml"
flow_build = "build/lanes2/flow"
eco_build = "build/lanes2_id"

# The patched copy's synthesis is the reference of equiv.
[files]
synth = "$eco_build/synth/siarnaq_pcs_lanes2.v"
