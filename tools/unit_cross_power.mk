# CROSS-POWER, PEAK, ESTIMATE OUTPUT AND REGISTER UNIT TESTS

UNIT_CP_SIM_EXE ?= poppy
UNIT_CP_THREADS ?= 1
UNIT_CP_TIMEOUT ?= 300
UNIT_CP_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_CP_KIT_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(UNIT_CP_KIT)/primitives.v $(UNIT_CP_KIT)/sky130_fd_sc_hd.v

# $(1) testbench top, $(2) file list, $(3) plusargs, $(4) log
define unit_cp_four_state
	timeout $(UNIT_CP_TIMEOUT) $(UNIT_CP_SIM_EXE) sim --threads $(UNIT_CP_THREADS) --timescale 1ns/1ps \
	  --top $(1) --seed 1 -f $(2) $(3) > $(4) 2>&1
endef

# $(1) testbench top, $(2) file list, $(3) plusargs, $(4) log, $(5) seed, $(6) modules started at random
define unit_cp_random_state
	timeout $(UNIT_CP_TIMEOUT) $(UNIT_CP_SIM_EXE) sim --threads $(UNIT_CP_THREADS) --timescale 1ns/1ps \
	  --top $(1) --seed $(5) --two-state=random:$(5) $(addprefix --two-state-module ,$(6)) -f $(2) $(3) > $(4) 2>&1
endef

# $(1) testbench top, $(2) file list, $(3) plusargs, $(4) log
define unit_cp_with_cells
	timeout $(UNIT_CP_TIMEOUT) $(UNIT_CP_SIM_EXE) sim --threads $(UNIT_CP_THREADS) --timescale 1ns/1ps \
	  --top $(1) --seed 1 $(UNIT_CP_KIT_MODELS) -f $(2) $(3) > $(4) 2>&1
endef
