FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = siarnaq_pcs
export DESIGN_NICKNAME = siarnaq_pcs
export PLATFORM = sky130hd
export WORK_HOME = $(FLOW_BUILD)/orfs

# DESIGN

# The netlist comes from our own synthesis step and is copied into the results
# folder ahead of the floorplan, so VERILOG_FILES only names it.
export VERILOG_FILES = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
# A grade whose clocks differ names its own copy of the constraints.
CONSTRAINTS ?= $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS)/func.sdc
export PROJECT_SDC = $(CONSTRAINTS)/func.sdc
export FLOW_SCAN_FREE = 1

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# The SRAM LEFs carry no antenna values, so the layout reads run-time copies whose
# inputs have a gate area, and the antenna repair protects the nets into them.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)

# The SRAM views are run-time copies without the 0.04 ns input slew limit, which
# no cell meets and which stops the repair at the slow corner. The fast corner
# reads copies under another library name.
SRAM_LIBS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# CORNERS

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/fast/$(sram)_TT_1p8V_25C.lib)

# FLOORPLAN

# Die and core come from the synthesized area (outline.tcl), written ahead of the
# floorplan step.
-include $(FLOW_BUILD)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sdc_checks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Soft blockages at macro and keep-out corners (macros.tcl); none by default.
export FLOW_CORNER_SIDE ?= 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT

export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Spare islands after global placement (spares.tcl), where a grade sets a pitch
export FLOW_SPARE_PITCH ?= 0
export FLOW_SPARE_HALO ?= 5
export POST_PDN_TCL = $(FLOW_DIR)/grid_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
# A grade may remove the islands that legalization moved into a blockage or a
# halo, and fix the rest, ahead of the same checks (spare_prune.tcl).
ifneq ($(FLOW_SPARE_PRUNE),)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_prune.tcl
endif

# A grade with spare tie cells pads conb_1 before each legalization.
ifneq ($(FLOW_TIE_PADDING),)
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tie_padding.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/tie_padding.tcl
export FLOW_TIE_PADDING
endif

# A grade whose clk_core skew keeps little margin after routing makes the drivers of
# its earliest clock leaves weaker in the ECO stage (leaf_balance.tcl), until the
# global-route estimates show the skew that FLOW_LEAF_BALANCE gives in ns.
ifneq ($(FLOW_LEAF_BALANCE),)
export FLOW_LEAF_BALANCE
endif

# CLOCK TREE

# The regional gates are fixed on the trunk before the tree is built. Timing repair
# waits for the constraints to be read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl

# The tree is built from the strong clock inverters and buffers and the mid-size
# inverters of the kit. Left to choose, the tree builder kept to the clkbuf family
# alone on the floorplan with the sensor corridor, which added 0.7 ns to every
# clock's insertion delay at the slow corner.
CTS_CELLS = clkinv_16 clkinv_8 inv_16 inv_12 inv_6 inv_4 bufinv_8 bufinv_16 buf_12 buf_6 \
	clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 bufbuf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(addprefix sky130_fd_sc_hd__,$(CTS_CELLS))}
# Left unbounded, the tree builder lets skew grow to a tenth of the shortest period
# (1.18 ns). A grade whose skew margin is thin sets FLOW_CTS_MAX_SKEW, which the
# tools' make include turns into the builder's own arguments (CTS_TOOL_ARGS).
ifneq ($(CTS_TOOL_ARGS),)
CTS_ARGS += $(CTS_TOOL_ARGS)
endif
# The trees are built to 95% of the constraints' clock-path transition limit.
export FLOW_CLOCK_TRANSITION = 0.285
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# A grade whose latest clk_core flops sit behind small synthesis gates with an
# inverter pair sets FLOW_GATE_PAIRS to a slew in ns, and the gates of up to eight
# flops drive them themselves where their slew stays within it (gate_pairs.tcl,
# after the tree). A grade whose routed tree still
# misses a clock target lists clock cells to resize in the file FLOW_CLOCK_ECO,
# which the ECO stage applies (clock_eco.tcl).
ifneq ($(FLOW_GATE_PAIRS),)
export FLOW_GATE_PAIRS
endif
ifneq ($(FLOW_CLOCK_ECO),)
export FLOW_CLOCK_ECO
endif
export FLOW_SDC = $(CONSTRAINTS)/func.sdc
export HOLD_SLACK_MARGIN = 0.1

# ROUTING

export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ECO

# The routed database keeps a smaller hold margin than the tree's repair, since
# extracted wires leave less to foresee.
export ECO_HOLD_MARGIN = 0.05

# REPORTS

export SKIP_REPORT_METRICS = 1
