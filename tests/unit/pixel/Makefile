ROOT := $(abspath ../../..)
HERE := $(abspath .)
BUILD := $(ROOT)/build/pixel/unit
MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

include $(ROOT)/tools/unit_pixel.mk

SYNC_RTL = $(ROOT)/rtl/pcs_sync.sv $(ROOT)/rtl/pcs_reset_sync.sv
FIFO_RTL = $(ROOT)/rtl/pcs_async_fifo.sv $(ROOT)/rtl/pcs_clock_gate.sv $(ROOT)/tests/unit/engine/cell_models.sv $(SYNC_RTL)
INPUT_RTL = $(ROOT)/rtl/pcs_input.sv $(FIFO_RTL)
HIST_RTL = $(addprefix $(ROOT)/rtl/,pcs_histogram.sv pcs_hist_camera.sv pcs_hist_queue.sv)
BLEND_RTL = $(addprefix $(ROOT)/rtl/,pcs_blend.sv pcs_blend_gain.sv pcs_blend_mix.sv pcs_blend_shift.sv)
SEEDS = 1 2 3

.PHONY: test lint vectors fifo input histogram blend faults

test: lint fifo input histogram blend faults

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module pcs_input $(INPUT_RTL)
	verilator --lint-only -Wall --top-module pcs_histogram $(HIST_RTL)
	verilator --lint-only -Wall --top-module pcs_blend $(BLEND_RTL)

vectors:
	python3 $(HERE)/vectors.py --out $(BUILD)/vectors
	python3 $(HERE)/vectors.py --out $(BUILD)/vectors_one_lane --lanes 1
	python3 $(HERE)/vectors.py --out $(BUILD)/vectors_steady --steady
	python3 $(HERE)/vectors.py --out $(BUILD)/vectors_longest --longest

$(BUILD)/fifo.f: $(HERE)/tb_pcs_async_fifo.sv $(FIFO_RTL)
	mkdir -p $(BUILD)
	printf '%s\n' $^ > $@

$(BUILD)/input.f: $(HERE)/tb_pcs_input.sv $(INPUT_RTL)
	mkdir -p $(BUILD)
	printf '%s\n' $^ > $@

$(BUILD)/histogram.f: $(HERE)/tb_pcs_histogram.sv $(HIST_RTL) $(ROOT)/rtl/pcs_ram_256x32.sv
	mkdir -p $(BUILD)
	printf '%s\n' $^ $(MACROS)/sky130_sram_1kbyte_1rw1r_32x256_8.v > $@

$(BUILD)/blend.f: $(HERE)/tb_pcs_blend.sv $(BLEND_RTL) $(ROOT)/rtl/pcs_ram_1024x8.sv
	mkdir -p $(BUILD)
	printf '%s\n' $^ $(MACROS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v > $@

fifo: $(BUILD)/fifo.f
	$(foreach seed,$(SEEDS),$(call unit_pixel_random,tb_pcs_async_fifo,$<,,$(BUILD)/fifo_$(seed).log,$(seed),pcs_async_fifo) &&) true

input: $(BUILD)/input.f vectors
	$(foreach seed,$(SEEDS),$(call unit_pixel_random,tb_pcs_input,$<,+vectors=$(BUILD)/vectors,$(BUILD)/input_$(seed).log,$(seed),pcs_input) &&) true
	$(call unit_pixel_run,tb_pcs_input,$<,--seed 4 +vectors=$(BUILD)/vectors +ungated,$(BUILD)/input_ungated.log)
	$(call unit_pixel_run,tb_pcs_input,$<,--seed 5 +vectors=$(BUILD)/vectors +overflow,$(BUILD)/input_overflow.log)

histogram: $(BUILD)/histogram.f vectors
	$(foreach seed,$(SEEDS),$(call unit_pixel_random,tb_pcs_histogram,$<,+vectors=$(BUILD)/vectors,$(BUILD)/histogram_$(seed).log,$(seed),pcs_histogram) &&) true
	$(call unit_pixel_run,tb_pcs_histogram,$<,+vectors=$(BUILD)/vectors_longest,$(BUILD)/histogram_longest.log)

blend: $(BUILD)/blend.f vectors
	$(call unit_pixel_random,tb_pcs_blend,$<,+vectors=$(BUILD)/vectors_steady +latency,$(BUILD)/blend_latency.log,1,pcs_blend)
	$(call unit_pixel_random,tb_pcs_blend,$<,+vectors=$(BUILD)/vectors +ready=60,$(BUILD)/blend_backpressure.log,2,pcs_blend)
	$(call unit_pixel_run,tb_pcs_blend,$<,-G LANES=1 +vectors=$(BUILD)/vectors_one_lane +ready=80,$(BUILD)/blend_one_lane.log)
	grep -h '^PASS' $(BUILD)/blend_*.log

faults: $(BUILD)/fifo.f $(BUILD)/input.f $(BUILD)/histogram.f $(BUILD)/blend.f vectors
	$(call unit_pixel_must_fail,tb_pcs_async_fifo,$(BUILD)/fifo.f,--seed 1,$(BUILD)/fifo_fault.log)
	$(call unit_pixel_must_fail,tb_pcs_input,$(BUILD)/input.f,--seed 1 +vectors=$(BUILD)/vectors,$(BUILD)/input_fault.log)
	$(call unit_pixel_must_fail,tb_pcs_histogram,$(BUILD)/histogram.f,+vectors=$(BUILD)/vectors,$(BUILD)/histogram_fault.log)
	$(call unit_pixel_must_fail,tb_pcs_blend,$(BUILD)/blend.f,+vectors=$(BUILD)/vectors,$(BUILD)/blend_fault.log)
