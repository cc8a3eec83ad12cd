ROOT := $(abspath ../../..)
HERE := $(ROOT)/tests/unit/engine
BUILD ?= $(ROOT)/build/engine
ENGINE_THREADS ?= 2
PYTHON ?= python3

include $(ROOT)/tools/unit_engine.mk

# LANES and camera B's line offset against camera A, in cycles
RUNS = 2_120 2_-300 2_300 1_120 1_-300

.PHONY: test clean
test: $(RUNS:%=$(BUILD)/run_%.pass)

$(BUILD)/run_%.pass: $(HERE)/vectors.py $(HERE)/*.sv $(HERE)/files.f $(ROOT)/rtl/*.sv $(ROOT)/model/*.py
	@mkdir -p $(BUILD)
	$(eval LANES_$* := $(word 1,$(subst _, ,$*)))
	$(eval OFFSET_$* := $(word 2,$(subst _, ,$*)))
	$(PYTHON) $(HERE)/vectors.py --lanes $(LANES_$*) --offset $(OFFSET_$*) --out $(BUILD)/vectors_$*
	cd $(BUILD) && $(call engine_simulate,$(HERE)/files.f,$(LANES_$*),$(BUILD)/vectors_$*,$(BUILD)/run_$*.log) \
	  || (tail -20 $(BUILD)/run_$*.log; exit 1)
	@grep -q "^PASS engine" $(BUILD)/run_$*.log || (tail -20 $(BUILD)/run_$*.log; exit 1)
	@grep "FIGURE\|^PASS" $(BUILD)/run_$*.log
	@touch $@

clean:
	rm -rf $(BUILD)
