include = ["signoff/siarnaq_pcs_lanes2.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "lanes2/siarnaq_pcs_lanes2.json"

# The two-lane grade is a layout of its own, built from the grade's copy (release
# 1.2's patched sources with the top's and the bench's LANES defaults set to 2 and
# the top renamed) in a build folder of its own.
[vars]
power_sources = "signoff/power_sources_lanes2.toml"
flow_build = "build/lanes2/flow"
constraints = "constraints"

[files]
synth = "$flow_build/synth/siarnaq_pcs_lanes2.v"
def = "$flow_build/final/siarnaq_pcs_lanes2.def"
gds = "$flow_build/final/siarnaq_pcs_lanes2.gds"

[power]
workload = "test=workload"
