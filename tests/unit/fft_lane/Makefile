ROOT := $(abspath ../../..)
HERE := $(abspath .)
BUILD := $(ROOT)/build/fft_lane/unit

include $(ROOT)/tools/unit_fft.mk

RTL = $(addprefix $(ROOT)/rtl/,pcs_fft_lane.sv pcs_fft_butterfly.sv pcs_fft_twiddle.sv pcs_fft_eighth.sv)
BENCH = $(HERE)/tb_pcs_fft_lane.sv
PLUSARGS = +stimulus=$(HERE)/stimulus.hex +expected=$(HERE)/expected.hex
SEEDS = 1 2 3

.PHONY: test vectors vectors-check accuracy four-state random-state lint

test: vectors-check accuracy lint four-state random-state

vectors:
	python3 $(HERE)/gen_vectors.py

# The committed vectors must be what the model gives today.
vectors-check:
	mkdir -p $(BUILD)/vectors
	python3 $(HERE)/gen_vectors.py --out $(BUILD)/vectors
	cmp $(BUILD)/vectors/stimulus.hex $(HERE)/stimulus.hex
	cmp $(BUILD)/vectors/expected.hex $(HERE)/expected.hex

accuracy:
	python3 $(HERE)/accuracy.py

$(BUILD)/files.f: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	printf '%s\n' $(BENCH) $(RTL) > $@

lint:
	verilator --lint-only -Wall --top-module pcs_fft_lane $(RTL)

four-state: $(BUILD)/files.f
	$(call unit_fft_four_state,$(BUILD)/files.f,$(PLUSARGS))

random-state: $(BUILD)/files.f
	$(foreach seed,$(SEEDS),$(call unit_fft_random_state,$(BUILD)/files.f,$(PLUSARGS),$(seed)) &&) true
