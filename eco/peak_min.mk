# RELEASE 1.2: MINIMUM PEAK VALUE, AS AN ECO ON RELEASE 1.1'S LAYOUT

PEAK_MIN = $(abspath build/peak_min)
PEAK_MIN_SRC = $(PEAK_MIN)/src
PEAK_MIN_VARIANT = peak_min
PEAK_MIN_RESULTS = $(FLOW_BUILD)/orfs/results/sky130hd/$(TOP)/$(PEAK_MIN_VARIANT)
PEAK_MIN_FLOW = $(FLOW) FLOW_VARIANT=$(PEAK_MIN_VARIANT)
PEAK_MIN_FINAL = $(PEAK_MIN)/final

.PHONY: peak-min-src peak-min-synth peak-min-eco peak-min-final

# PATCHED COPY

# The patch holds the RTL, model, testbench and case changes. It is applied to a
# copy, so that release 1.1's sources stay as they are.
PEAK_MIN_COPIED = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')

$(PEAK_MIN_SRC)/applied: eco/peak_min.patch $(PEAK_MIN_COPIED)
	rm -rf $(PEAK_MIN_SRC)
	mkdir -p $(PEAK_MIN_SRC)
	cp -r rtl tb model tests $(PEAK_MIN_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(PEAK_MIN_SRC) < eco/peak_min.patch
	touch $@

peak-min-src: $(PEAK_MIN_SRC)/applied

# REFERENCE SYNTHESIS

# The patched copy, synthesized by the same script as release 1.1, is the
# reference that the ECO's netlist is compared with.
PEAK_MIN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/peak_min.json"))["files"]))')

$(PEAK_MIN)/synth/files.f: $(PEAK_MIN_SRC)/applied eco/peak_min.json
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(PEAK_MIN_RTL)) > $@

$(PEAK_MIN)/synth/$(TOP).v: $(PEAK_MIN)/synth/files.f $(FUNC_SDC) $(SRAM_LIBS) tools/synth.tcl
	$(call synthesize,$(PEAK_MIN)/synth,$(LANES),$<)

peak-min-synth: $(PEAK_MIN)/synth/$(TOP).v

# ADDED LOGIC

$(PEAK_MIN)/logic/peak_min_logic.v: eco/peak_min_logic.sv eco/peak_min_logic.sdc tools/eco_synth.tcl
	$(call eco_synthesize,$(dir $@),peak_min_logic,$(abspath eco/peak_min_logic.sv),$(abspath eco/peak_min_logic.sdc))

$(PEAK_MIN)/logic/cells.tcl: $(PEAK_MIN)/logic/peak_min_logic.v eco/netlist_cells.py
	python3 eco/netlist_cells.py $< $@

# LAYOUT

# The ECO starts from release 1.1's final database and writes each stage's
# database beside it, in a flow variant of its own.
$(PEAK_MIN_RESULTS)/6_0_start.odb: $(RESULTS)/6_final.def
	mkdir -p $(dir $@)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(PEAK_MIN_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/5_route.sdc $(PEAK_MIN_RESULTS)/5_route.sdc

$(PEAK_MIN_RESULTS)/6_1_4_eco_route.odb: $(PEAK_MIN_RESULTS)/6_0_start.odb $(PEAK_MIN)/logic/cells.tcl \
		eco/peak_min.tcl eco/eco_procs.tcl
	$(PEAK_MIN_FLOW) run RUN_SCRIPT=$(abspath eco/peak_min.tcl) RUN_LOG_NAME_STEM=6_1_eco_peak_min \
		ECO_CELLS=$(PEAK_MIN)/logic/cells.tcl ECO_DIR=$(abspath eco) ECO_REPORTS=$(PEAK_MIN)/reports > /dev/null

peak-min-eco: $(PEAK_MIN_RESULTS)/6_1_4_eco_route.odb

# Timing of the routed ECO, with the paths through the new cells reported.
$(PEAK_MIN_RESULTS)/6_1_fill.odb: $(PEAK_MIN_RESULTS)/6_1_4_eco_route.odb eco/peak_min_timing.tcl
	$(PEAK_MIN_FLOW) run RUN_SCRIPT=$(abspath eco/peak_min_timing.tcl) RUN_LOG_NAME_STEM=6_1_eco_peak_min_timing \
		ECO_REPORTS=$(PEAK_MIN)/reports > /dev/null
	cp $(PEAK_MIN_RESULTS)/6_0_start.sdc $(PEAK_MIN_RESULTS)/6_1_fill.sdc

# Extraction, the final report and the GDS merge are release 1.1's.
$(PEAK_MIN_RESULTS)/6_final.def: $(PEAK_MIN_RESULTS)/6_1_fill.odb
	$(PEAK_MIN_FLOW) do-6_final.sdc do-6_report

$(PEAK_MIN_RESULTS)/6_final.gds: $(PEAK_MIN_RESULTS)/6_final.def $(GDS_TECH)
	$(PEAK_MIN_FLOW) do-gds

$(PEAK_MIN_FINAL)/$(TOP).def: $(PEAK_MIN_RESULTS)/6_final.def flow/export.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$(PEAK_MIN_RESULTS)/6_final.odb DEF_FILE=$@ VERILOG_FILE=$(PEAK_MIN_FINAL)/$(TOP).v $(PNR_RUN) flow/export.tcl

$(PEAK_MIN_FINAL)/$(TOP).gds: $(PEAK_MIN_RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(dir $@)
	klayout -zz -rd in_gds=$< -rd out_gds=$@ -r flow/gds_pins.py > $(PEAK_MIN)/gds_pins.log 2>&1

peak-min-final: $(PEAK_MIN_FINAL)/$(TOP).def $(PEAK_MIN_FINAL)/$(TOP).gds

$(PEAK_MIN_FINAL)/power_sources.toml: $(PEAK_MIN_FINAL)/$(TOP).def flow/power_sources.py
	python3 flow/power_sources.py $< $@

# OWN CHECKS

# Every own check runs on the ECO layout against the patched copy, with the new
# register's flops counted among the clk_cfg exchange flops.
PEAK_MIN_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/peak_min.json"))["bench"]["files"]))')

.PHONY: own-checks-peak-min
own-checks-peak-min: $(PEAK_MIN_SRC)/applied $(PEAK_MIN)/synth/files.f
	$(MAKE) --no-print-directory own-checks OWN_BUILD=$(PEAK_MIN)/own_checks OWN_DEF=$(PEAK_MIN_FINAL)/$(TOP).def \
		OWN_RTL_FILES="$(PEAK_MIN_RTL)" OWN_FILE_LIST=$(PEAK_MIN)/synth/files.f OWN_BENCH_FILES="$(PEAK_MIN_BENCH)" \
		OWN_BENCH_CASES=$(PEAK_MIN_SRC)/tests/cases OWN_EXCHANGE_FLOPS='eco_peak_min.min_peak*'

# PICTURE

# The new cells marked on the ECO layout, at 4 um a pixel, for the run record.
.PHONY: eco-picture
eco-picture: $(PEAK_MIN_FINAL)/$(TOP).def eco/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ADDITIONAL_LEFS="$(SRAM_LEFS)" PICTURE_DEF=$< \
		PICTURE_PNG=$(PEAK_MIN)/eco_cells.png PICTURE_RESOLUTION=4.0 PICTURE_MARK_UM=40 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit eco/picture.tcl > $(PEAK_MIN)/eco_cells.log 2>&1
	cp $(PEAK_MIN)/eco_cells.png doc/eco_cells.png

# PATHS THROUGH THE NEW LOGIC

# The worst setup and hold paths through the new cells at the slow and fast
# corners in both modes, on the own checks' extraction of the ECO layout.
PEAK_MIN_PATH_RUNS = $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(foreach mode,func shift,$(corner)_$(mode)))

.PHONY: eco-paths
eco-paths:
	$(MAKE) --no-print-directory $(foreach run,$(PEAK_MIN_PATH_RUNS),$(PEAK_MIN)/reports/paths_$(run).rpt) \
		OWN_BUILD=$(PEAK_MIN)/own_checks OWN_DEF=$(PEAK_MIN_FINAL)/$(TOP).def
	@grep -h '^eco paths:' $(foreach run,$(PEAK_MIN_PATH_RUNS),$(PEAK_MIN)/reports/paths_$(run).rpt)

$(PEAK_MIN)/reports/paths_%.rpt: $(PEAK_MIN_FINAL)/$(TOP).def eco/paths.tcl scripts/timing_setup.tcl
	mkdir -p $(dir $@)
	corner=$$(echo $* | sed 's/_[a-z]*$$//'); mode=$$(echo $* | sed 's/.*_//'); \
	$(MAKE) --no-print-directory $(OWN_BUILD)/spef/$$corner.spef; \
	$(own_layout) OWN_CORNER=$$corner OWN_MODE=$$mode OWN_SDC=$(abspath constraints)/$$mode.sdc \
		OWN_LIBS="$(OWN_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" OWN_PARASITICS=$(OWN_BUILD)/spef/$$corner.spef \
		OWN_RC_SETUP=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_PATHS_REPORT=$@ ECO_PATHS_CELLS='$(or $(ECO_PATHS_CELLS),eco_peak_min.*)' \
		$(PNR_RUN) eco/paths.tcl > $@.log 2>&1
