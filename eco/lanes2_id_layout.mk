# THE ID ECO ON THE TWO-LANE GRADE'S ROUTED LAYOUT

# These rules run in the grade's settings (LANES2_MAKE), in a flow variant of the
# grade's build. The grade's final database is the start, and each stage's
# database or DEF is kept beside it.
ID_VARIANT = lanes2_id
ID_RESULTS = $(FLOW_BUILD)/orfs/results/sky130hd/$(TOP)/$(ID_VARIANT)
ID_FLOW = $(FLOW) FLOW_VARIANT=$(ID_VARIANT)
ID_BUILD = $(abspath build/lanes2_id)
ID_ECO = $(ID_BUILD)/eco
ID_FINAL = $(ID_BUILD)/final

# Nets that take the multiplexer island's diodes against the antenna rule, by their
# part in the change (bit1_next, bit0_next, held, index0 to index3, read_term,
# not_bit1). With bit 1's gates in islands of their own no net needs one.
ID_DIODES =

# The changed nets stay on met1 and met2, so met3 and above and the vias between
# them are the base layout's.
ID_LAYERS = met1-met2

.PHONY: lanes2-id-layout

$(ID_RESULTS)/6_0_start.odb: $(RESULTS)/6_final.def
	mkdir -p $(dir $@)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(ID_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/5_route.sdc $(ID_RESULTS)/5_route.sdc

# NETLIST EDIT

$(ID_ECO)/patched.def $(ID_ECO)/nets.txt $(ID_ECO)/used.txt &: $(ID_RESULTS)/6_0_start.odb eco/lanes2_id.tcl
	mkdir -p $(ID_ECO)
	$(ID_FLOW) run RUN_SCRIPT=$(abspath eco/lanes2_id.tcl) RUN_LOG_NAME_STEM=6_1_eco_lanes2_id \
		ECO_PATCHED_DEF=$(ID_ECO)/patched.def ECO_NET_LIST=$(ID_ECO)/nets.txt ECO_USED_LIST=$(ID_ECO)/used.txt \
		ECO_DIODES="$(ID_DIODES)" > $(ID_ECO)/edit.log 2>&1 \
		|| (tail -20 $(ID_ECO)/edit.log; exit 1)
	grep '^eco:' $(ID_ECO)/edit.log

# ROUTE

include eco/hold_route.mk

$(ID_ECO)/route/spliced.def: $(ID_ECO)/patched.def $(ID_ECO)/nets.txt eco/hold_route.tcl eco/splice_def.py
	$(call hold_route,$(ID_ECO)/patched.def,$(ID_ECO)/nets.txt,$(ID_LAYERS),$(ID_ECO)/route)
	grep -h '^hold route:\|^splice:' $(ID_ECO)/route/hold_route.log $(ID_ECO)/route/splice.log

# FINAL LAYOUT

# The spliced DEF becomes the variant's last database. Extraction, the final report
# and the GDS merge are the grade's.
$(ID_RESULTS)/6_1_fill.odb: $(ID_ECO)/route/spliced.def eco/read_def.tcl
	PLATFORM_DIR=$(HOLD_ROUTE_PLATFORM) ADDITIONAL_LEFS="$(SRAM_LEFS)" ECO_DEF=$< ECO_ODB=$@ \
		$(PNR_RUN) eco/read_def.tcl > $(ID_ECO)/read_def.log 2>&1 || (tail -20 $(ID_ECO)/read_def.log; exit 1)
	cp $(ID_RESULTS)/6_0_start.sdc $(ID_RESULTS)/6_1_fill.sdc

$(ID_RESULTS)/6_final.def: $(ID_RESULTS)/6_1_fill.odb
	$(ID_FLOW) do-6_final.sdc do-6_report

$(ID_RESULTS)/6_final.gds: $(ID_RESULTS)/6_final.def $(GDS_TECH)
	$(ID_FLOW) do-gds

$(ID_FINAL)/$(TOP).def: $(ID_RESULTS)/6_final.def flow/export.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$(ID_RESULTS)/6_final.odb DEF_FILE=$@ VERILOG_FILE=$(ID_FINAL)/$(TOP).v $(PNR_RUN) flow/export.tcl

$(ID_FINAL)/$(TOP).gds: $(ID_RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(dir $@)
	klayout -zz -rd in_gds=$< -rd out_gds=$@ -r flow/gds_pins.py > $(ID_BUILD)/gds_pins.log 2>&1

$(ID_FINAL)/power_sources.toml: $(ID_FINAL)/$(TOP).def flow/power_sources.py
	python3 flow/power_sources.py $< $@

lanes2-id-layout: $(ID_FINAL)/$(TOP).def $(ID_FINAL)/$(TOP).gds $(ID_FINAL)/power_sources.toml

# COMPARISON WITH THE BASE

$(ID_BUILD)/compare.txt: $(ID_FINAL)/$(TOP).def $(ID_FINAL)/$(TOP).gds $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds \
		eco/compare_layouts.py eco/layer_diff.py
	$(call compare_layouts,$(FINAL)/$(TOP).def,$(ID_FINAL)/$(TOP).def,$(FINAL)/$(TOP).gds,$(ID_FINAL)/$(TOP).gds,$(ID_ECO)/nets.txt,$@.new)
	mv $@.new $@
