# TOOLS

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# PLACE AND ROUTE

# The stock flow runs on the place-and-route tool through its OpenROAD command line.
# A grade that sets FLOW_CTS_MAX_SKEW (ns) gets the tree builder's own bound on
# skew, which also covers what legalization and routing may add.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) $(if $(FLOW_CTS_MAX_SKEW),CTS_TOOL_ARGS='-max_skew $(FLOW_CTS_MAX_SKEW)')

PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# An ECO's held route cures antennas by bridges alone and runs no timing repair,
# and the router's own checks follow it (hold_route_checks.tcl).
HOLD_ROUTE_TOOL = HOLD_ROUTE_OPTIONS="-bridge_antennas -no_timing" HOLD_ROUTE_CHECKS=$(TOOLS_DIR)/hold_route_checks.tcl

# The abstract keeps its shapes as drawn within 12 um of the boundary and closes the
# rest of every layer in use. The block's margin is 10 um, so the chip can reach the
# signal pins and the ends of the met5 straps. OpenROAD's -bloat_occupied_layers
# would close the margin too. No option leaves an inner area open, so the views
# script cuts the keep-out and its corridor out of the written obstructions.
VIEWS_ABSTRACT_OPTIONS = -edge_detail 12

# SYNTHESIS

SYNTH_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SYNTH_DONT_USE = *probe* *lpflow*

# $(1) output folder, $(2) LANES given to the top (none: its default), $(3) file list
define synthesize
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(2) \
	SYNTH_CELL_LIB=$(SYNTH_CELL_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(FUNC_SDC) \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# $(1) output folder: the cell, register and area figures of a synthesis run
synthesis_figures = sed -n 's/^\(cells\|registers\|area\) /\1 /p' $(1)/results.txt | paste -sd' '

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down. The scan outputs come
# off both designs, and scan_en is held at 0, so the netlists are compared in
# functional mode.
EQUIV_DIR = $(FLOW_BUILD)/equiv

# One shell command, so that a caller can take its status. $(1) folder, $(2) file
# list, $(3) netlist
define equivalence_inputs
rm -rf $(1) && mkdir -p $(1)/in && \
$(SYNTH_EXE) ref --top $(TOP) $(if $(DESIGN_LANES),-G LANES=$(DESIGN_LANES)) --threads $(THREADS) \
	--lib $(SYNTH_CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1)/in/ref.v --findings $(1)/findings.txt \
	-f $(2) > $(1)/ref.log 2>&1 && \
python3 $(TOOLS_DIR)/remove_port.py $(3) scan_out $(1)/in/netlist.v && \
cp $(SYNTH_CELL_LIB) $(1)/in/cells.lib && \
cp $(FLOW_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(1)/in/sram_32x512.lib && \
cp $(FLOW_BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(1)/in/sram_32x256.lib && \
cp $(FLOW_BUILD)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib $(1)/in/sram_8x1024.lib
endef

# $(1) file list, $(2) placed netlist, $(3) synthesis stages
define equivalence
	$(call equivalence_inputs,$(EQUIV_DIR),$(1),$(2))
	cp -r $(3) $(EQUIV_DIR)/in/stages
	sed 's/_top: siarnaq_pcs$$/_top: $(TOP)/' $(TOOLS_DIR)/equivalence_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
endef

# The final netlist is compared without the synthesis stages as hints, so that any
# layout can be checked. $(1) folder, $(2) file list, $(3) netlist, $(4) check name
# of the PASS or FAIL line
final_equivalence = ( $(call equivalence_inputs,$(1),$(2),$(3)) && \
	sed 's/_top: siarnaq_pcs$$/_top: $(TOP)/' $(TOOLS_DIR)/final_equivalence_job.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	python3 $(TOOLS_DIR)/equivalence_verdict.py $$? "$(4)"; } )

# A small module of the ECO, with the block's library and rules but no clock
# gating. $(1) output folder, $(2) top, $(3) files, $(4) SDC
define eco_synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIB=$(SYNTH_CELL_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	$(SYNTH_EXE) $(TOOLS_DIR)/eco_synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef
