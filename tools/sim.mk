# TESTBENCH SIMULATOR

# The simulator builds the bench through its Verilator-compatible front end, with the
# options that sign-off gives Verilator, so one build serves every run. Setting
# SIM_BUILD_EXE=verilator repeats sign-off's own build.
SIM_EXE ?= poppy
SIM_BUILD_EXE ?= $(SIM_EXE) verilate
SIM_THREADS ?= 2
SIM_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY= -j $(SIM_THREADS)

# $(1) top, $(2) build folder, $(3) source files, $(4) parameter overrides NAME=VALUE
define sim_build
	rm -rf $(2)
	mkdir -p $(2)
	$(SIM_BUILD_EXE) $(SIM_OPTIONS) --top-module $(1) -Mdir $(2) \
		$(foreach parameter,$(4),-G$(parameter)) $(3) > $(2)/build.log 2>&1 \
		|| (grep -i -m 20 error $(2)/build.log; exit 1)
endef

# $(1) top, $(2) build folder
sim_binary = $(2)/V$(1)
