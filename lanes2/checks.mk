# OWN CHECKS OF THE TWO-LANE GRADE

# Every own check runs in the grade's build settings on its final layout, against
# the grade's copy, its testbench at LANES = 2 and its cases.
LANES2_OWN_DEF ?= $(LANES2_FINAL)/$(LANES2_TOP).def
LANES2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANES2_JSON)"))["files"]))')
LANES2_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANES2_JSON)"))["bench"]["files"]))')

# PEAK_MIN is in the grade's RTL, so its flops belong to the register bank and must
# be found among the clk_cfg exchange flops. The ECO's flops are named as well
# where a layout carries release 1.2's ECO cells. $(1) DEF
LANES2_EXCHANGE_FLOPS = u_regs.min_peak*
lanes2_exchange_flops = $(LANES2_EXCHANGE_FLOPS)$$(grep -q -m 1 '^ *- eco_peak_min\.min_peak' $(1) 2>/dev/null \
	&& echo ' eco_peak_min.min_peak*')

own-checks-lanes2: $(LANES2_SRC)/applied
	$(LANES2_MAKE) own-checks OWN_DEF=$(abspath $(LANES2_OWN_DEF)) OWN_RTL_FILES="$(LANES2_RTL)" \
		OWN_FILE_LIST=$(LANES2_FLOW_BUILD)/synth/files.f OWN_BENCH_FILES="$(LANES2_BENCH)" \
		OWN_BENCH_CASES=$(LANES2_SRC)/tests/cases OWN_EXCHANGE_FLOPS="$(call lanes2_exchange_flops,$(LANES2_OWN_DEF))"
