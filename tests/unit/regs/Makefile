ROOT := $(abspath ../../..)
HERE := $(abspath .)
BUILD := $(ROOT)/build/regs/unit
export PDK_ROOT ?= /opt/pdk

include $(ROOT)/tools/unit_cross_power.mk

RTL = $(ROOT)/rtl/pcs_clock_gate.sv $(ROOT)/rtl/pcs_regs.sv
SEEDS = 1 2 3

.PHONY: test lint bank random-state spoiled

test: lint bank random-state spoiled

# The kit's gating cell has no model here, so lint reads a stand-in with its ports.
lint: $(BUILD)/gate_cell.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module pcs_regs $(RTL) $<

$(BUILD)/gate_cell.sv:
	mkdir -p $(BUILD)
	printf '%s\n' 'module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  '  assign GCLK = CLK & (GATE | SCE);' 'endmodule' > $@

$(BUILD)/files.f: $(RTL) $(HERE)/tb_pcs_regs.sv
	mkdir -p $(BUILD)
	printf '%s\n' $^ > $@

bank: $(BUILD)/files.f
	$(call unit_cp_with_cells,tb_pcs_regs,$<,,$(BUILD)/regs.log) || (grep -v warning $(BUILD)/regs.log | tail -20; exit 1)
	grep -h "passed," $(BUILD)/regs.log

random-state: $(BUILD)/files.f
	$(foreach seed,$(SEEDS),\
	  $(call unit_cp_random_state,tb_pcs_regs,$<,$(UNIT_CP_KIT_MODELS),$(BUILD)/regs_random.log,$(seed),pcs_regs) \
	  || (grep -v warning $(BUILD)/regs_random.log | tail -20; exit 1);)
	grep -h "passed," $(BUILD)/regs_random.log

# A spoiled reset value of ID must fail the testbench.
spoiled: $(BUILD)/files.f
	! $(call unit_cp_with_cells,tb_pcs_regs,$<,+spoil,$(BUILD)/regs_spoiled.log)
	grep -h "passed," $(BUILD)/regs_spoiled.log
