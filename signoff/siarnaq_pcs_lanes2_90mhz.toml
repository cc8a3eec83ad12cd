include = ["signoff/siarnaq_pcs_lanes2_90mhz.limits.toml", "signoff/siarnaq_pcs.common.toml", "$power_sources"]
design = "lanes2_90mhz/siarnaq_pcs_lanes2_90mhz.json"

# The 90 MHz grade of the two-lane block is a layout of its own, built from the
# grade's copy (the two-lane grade's sources with the ID patch and the revision,
# the top renamed, and no pipeline stage) in a build folder of its own, under the
# copy of the constraints with the grade's clocks.
[vars]
power_sources = "signoff/power_sources_lanes2_90mhz.toml"
flow_build = "build/lanes2_90mhz/flow"
constraints = "build/lanes2_90mhz/src/constraints"

[files]
synth = "$flow_build/synth/siarnaq_pcs_lanes2_90mhz.v"
def = "$flow_build/final/siarnaq_pcs_lanes2_90mhz.def"
gds = "$flow_build/final/siarnaq_pcs_lanes2_90mhz.gds"

[power]
workload = "test=workload,period_ns=11.111"
