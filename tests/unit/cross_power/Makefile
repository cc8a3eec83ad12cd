ROOT := $(abspath ../../..)
HERE := $(abspath .)
BUILD := $(ROOT)/build/cross_power/unit
export PDK_ROOT ?= /opt/pdk

include $(ROOT)/tools/unit_cross_power.mk

CROSS_RTL = $(ROOT)/rtl/pcs_cross_power.sv
PEAK_RTL = $(ROOT)/rtl/pcs_peak.sv $(ROOT)/rtl/pcs_estimate_out.sv
SEEDS = 1 2

.PHONY: test lint cross-power peak-estimate random-state spoiled

test: lint cross-power peak-estimate random-state spoiled

lint:
	verilator --lint-only -Wall $(CROSS_RTL)
	verilator --lint-only -Wall $(ROOT)/rtl/pcs_peak.sv
	verilator --lint-only -Wall $(ROOT)/rtl/pcs_estimate_out.sv

# VECTORS

$(BUILD)/good/cross_power.hex: $(HERE)/vectors.py $(ROOT)/model/pcs_cross_power.py
	python3 $(HERE)/vectors.py --out $(BUILD)/good

$(BUILD)/spoiled/cross_power.hex: $(HERE)/vectors.py $(ROOT)/model/pcs_cross_power.py
	python3 $(HERE)/vectors.py --out $(BUILD)/spoiled --corrupt

$(BUILD)/cross.f: $(CROSS_RTL) $(HERE)/tb_pcs_cross_power.sv
	mkdir -p $(BUILD)
	printf '%s\n' $^ > $@

$(BUILD)/peak.f: $(PEAK_RTL) $(HERE)/tb_pcs_peak_estimate.sv
	mkdir -p $(BUILD)
	printf '%s\n' $^ > $@

# RUNS

cross-power: $(BUILD)/cross.f $(BUILD)/good/cross_power.hex
	$(call unit_cp_four_state,tb_pcs_cross_power,$<,+vectors=$(BUILD)/good/cross_power.hex,$(BUILD)/cross_power.log) \
	  || (tail -20 $(BUILD)/cross_power.log; exit 1)
	tail -1 $(BUILD)/cross_power.log

peak-estimate: $(BUILD)/peak.f $(BUILD)/good/cross_power.hex
	$(call unit_cp_four_state,tb_pcs_peak_estimate,$<,+vectors=$(BUILD)/good/peak.hex,$(BUILD)/peak.log) \
	  || (tail -20 $(BUILD)/peak.log; exit 1)
	tail -1 $(BUILD)/peak.log

# Every register of the units starts at random, so no output may rest on one that
# reset does not set.
random-state: $(BUILD)/cross.f $(BUILD)/peak.f $(BUILD)/good/cross_power.hex
	$(foreach seed,$(SEEDS),\
	  $(call unit_cp_random_state,tb_pcs_cross_power,$(BUILD)/cross.f,+vectors=$(BUILD)/good/cross_power.hex,$(BUILD)/cross_random.log,$(seed),pcs_cross_power) \
	  || (tail -20 $(BUILD)/cross_random.log; exit 1);\
	  $(call unit_cp_random_state,tb_pcs_peak_estimate,$(BUILD)/peak.f,+vectors=$(BUILD)/good/peak.hex,$(BUILD)/peak_random.log,$(seed),pcs_peak pcs_estimate_out) \
	  || (tail -20 $(BUILD)/peak_random.log; exit 1);)
	grep -h "passed," $(BUILD)/cross_random.log $(BUILD)/peak_random.log

# One spoiled expected value in each set must fail its testbench.
spoiled: $(BUILD)/cross.f $(BUILD)/peak.f $(BUILD)/spoiled/cross_power.hex
	! $(call unit_cp_four_state,tb_pcs_cross_power,$(BUILD)/cross.f,+vectors=$(BUILD)/spoiled/cross_power.hex,$(BUILD)/cross_spoiled.log)
	! $(call unit_cp_four_state,tb_pcs_peak_estimate,$(BUILD)/peak.f,+vectors=$(BUILD)/spoiled/peak.hex,$(BUILD)/peak_spoiled.log)
	grep -h "passed," $(BUILD)/cross_spoiled.log $(BUILD)/peak_spoiled.log
