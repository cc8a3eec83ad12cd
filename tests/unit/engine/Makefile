ROOT := $(abspath ../../..)
HERE := $(ROOT)/tests/unit/engine
CASES_DIR := $(ROOT)/tests/cases
BUILD ?= $(ROOT)/build/engine
ENGINE_THREADS ?= 2
PYTHON ?= python3

include $(ROOT)/tools/unit_engine.mk

# LANES, camera B's line offset against camera A and the idle cycles between frames
RUNS = 2_120_1500 2_-300_0 2_300_1500 2_300_0 1_120_1500 1_-300_0 1_300_0

# Top-level cases without resets or CTRL writes, checked packet by packet
CASES = workload dx_edges dy_limits fold idle offset_a_leads offset_b_leads peak_edges \
        shift_change stripes histogram workload_lanes2 offset_a_leads_lanes2 offset_b_leads_lanes2

SOURCES = $(HERE)/vectors.py $(HERE)/files.f $(wildcard $(HERE)/*.sv) $(wildcard $(ROOT)/rtl/*.sv) \
          $(wildcard $(ROOT)/model/*.py)

.PHONY: test clean
test: $(RUNS:%=$(BUILD)/run_%.pass) $(CASES:%=$(BUILD)/case_%.pass)

# $(1) run name, $(2) LANES, $(3) vector options
define engine_run
	@mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/vectors.py --lanes $(2) $(3) --out $(BUILD)/vectors_$(1)
	cd $(BUILD) && $(call engine_simulate,$(HERE)/files.f,$(2),$(BUILD)/vectors_$(1),$(BUILD)/$(1).log) \
	  || (tail -20 $(BUILD)/$(1).log; exit 1)
	@grep -q "^PASS engine" $(BUILD)/$(1).log || (tail -20 $(BUILD)/$(1).log; exit 1)
	@grep "FIGURE\|^PASS" $(BUILD)/$(1).log
	@touch $(BUILD)/$(1).pass
endef

$(BUILD)/run_%.pass: $(SOURCES)
	$(call engine_run,run_$*,$(word 1,$(subst _, ,$*)),--offset $(word 2,$(subst _, ,$*)) --gap $(word 3,$(subst _, ,$*)))

$(BUILD)/case_%.pass: $(SOURCES) $(CASES_DIR)/%/estimates.hex
	$(call engine_run,case_$*,$(if $(findstring lanes2,$*),2,1),--case $(CASES_DIR)/$*)

clean:
	rm -rf $(BUILD)/run_* $(BUILD)/case_* $(BUILD)/vectors_*
