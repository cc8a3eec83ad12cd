# RELEASE 1.4: THE TWO-LANE GRADE'S ID, AS A METAL-ONLY ECO ON ITS LAYOUT WITH SPARES

LANES2_ID = $(abspath build/lanes2_id)
LANES2_ID_SRC = $(LANES2_ID)/src
LANES2_ID_SYNTH = $(LANES2_ID)/synth
LANES2_ID_JSON = eco/lanes2_id.json

.PHONY: lanes2-id-src lanes2-id-synth lanes2-id-bench lanes2-id-crossed ci-lanes2-id-function

# PATCHED COPY

# The grade's copy, after the grade's own steps, with the ID patch on it. The patch
# must apply exactly as written (no fuzz), or the copy is not made.
$(LANES2_ID_SRC)/applied: $(LANES2_SRC)/applied eco/lanes2_id.patch
	rm -rf $(LANES2_ID_SRC)
	mkdir -p $(LANES2_ID_SRC)
	cp -r $(LANES2_SRC)/rtl $(LANES2_SRC)/tb $(LANES2_SRC)/model $(LANES2_SRC)/tests $(LANES2_ID_SRC)/
	patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(LANES2_ID_SRC) < eco/lanes2_id.patch
	touch $@

lanes2-id-src: $(LANES2_ID_SRC)/applied

# REFERENCE SYNTHESIS

# The patched copy is synthesized by the grade's script in the grade's settings
# (its top, its SRAM views and no LANES value), which a second make gives, as for
# the grade's own synthesis. Its netlist is the reference of the ECO's equivalence.
LANES2_ID_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANES2_ID_JSON)"))["files"]))')

$(LANES2_ID_SYNTH)/files.f: $(LANES2_ID_SRC)/applied $(LANES2_ID_JSON)
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(LANES2_ID_RTL)) > $@

$(LANES2_ID_SYNTH)/$(LANES2_TOP).v: $(LANES2_ID_SYNTH)/files.f $(FUNC_SDC) tools/synth.tcl
ifeq ($(TOP),$(LANES2_TOP))
$(LANES2_ID_SYNTH)/$(LANES2_TOP).v: $(SRAM_LIBS)
	$(call synthesize,$(LANES2_ID_SYNTH),$(DESIGN_LANES),$(LANES2_ID_SYNTH)/files.f)
else
	$(LANES2_MAKE) $@
endif

lanes2-id-synth: $(LANES2_ID_SYNTH)/$(LANES2_TOP).v
	@echo "$(LANES2_TOP) with its ID: $$($(call synthesis_figures,$(LANES2_ID_SYNTH)))"
	@echo "$(LANES2_TOP): $$($(call synthesis_figures,$(LANES2_FLOW_BUILD)/synth))"

# BENCH

# The patched bench against the patched RTL, every run of the design description.
LANES2_ID_BENCH = $(LANES2_ID)/bench
LANES2_ID_CASES = $(LANES2_ID_SRC)/tests/cases
LANES2_ID_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANES2_ID_JSON)"))["bench"]["files"]))')
LANES2_ID_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(LANES2_ID_JSON)"))["bench"]["plusargs"]))'

$(LANES2_ID_BENCH)/patched/stamp: $(LANES2_ID_SRC)/applied $(BENCH_MODELS) $(LANES2_ID_JSON) tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_MODELS) $(LANES2_ID_RTL) $(LANES2_ID_BENCH_FILES) '-DPCS_CASE_DIR="$(LANES2_ID_CASES)"',)
	touch $@

lanes2-id-bench: SHELL = /bin/bash
lanes2-id-bench: $(LANES2_ID_BENCH)/patched/stamp
	$(call bench_run_all,$(LANES2_ID_BENCH)/patched,$(LANES2_ID_RUNS))

# Each half of the patch alone must fail the ID read: the grade's RTL against the
# patched bench, and the patched RTL against the grade's bench. One short case each,
# which reads the ID after its resets.
LANES2_ID_CROSSED_RUN = +test=histogram +cases=hist_reset +period_ns=$(BENCH_PERIOD_NS)
LANES2_RTL = $(patsubst $(LANES2_ID_SRC)/%,$(LANES2_SRC)/%,$(abspath $(LANES2_ID_RTL)))
LANES2_BENCH_FILES = $(patsubst $(LANES2_ID_SRC)/%,$(LANES2_SRC)/%,$(abspath $(LANES2_ID_BENCH_FILES)))

$(LANES2_ID_BENCH)/grade_rtl/stamp: $(LANES2_ID_SRC)/applied $(BENCH_MODELS) eco/lanes2_id.mk tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_MODELS) $(LANES2_RTL) $(LANES2_ID_BENCH_FILES) '-DPCS_CASE_DIR="$(LANES2_ID_CASES)"',)
	touch $@

$(LANES2_ID_BENCH)/grade_bench/stamp: $(LANES2_ID_SRC)/applied $(BENCH_MODELS) eco/lanes2_id.mk tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_MODELS) $(LANES2_ID_RTL) $(LANES2_BENCH_FILES) '-DPCS_CASE_DIR="$(LANES2_ID_CASES)"',)
	touch $@

lanes2-id-crossed: $(LANES2_ID_BENCH)/grade_rtl/stamp $(LANES2_ID_BENCH)/grade_bench/stamp
	@status=0; \
	for build in grade_rtl grade_bench; do \
		$(call sim_binary,$(BENCH_TOP),$(LANES2_ID_BENCH)/$$build) $(LANES2_ID_CROSSED_RUN) > $(LANES2_ID_BENCH)/$$build/run.log 2>&1; \
		if grep -q 'BENCH FAIL .*read of 0x000 gave' $(LANES2_ID_BENCH)/$$build/run.log; then \
			echo "$$build: refused, $$(grep -m 1 'read of 0x000 gave' $(LANES2_ID_BENCH)/$$build/run.log)"; \
		else \
			echo "$$build: the ID read was not refused (see $(LANES2_ID_BENCH)/$$build/run.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# CI

ci-lanes2-id-function: lanes2-id-src
	signoff run signoff/$(LANES2_TOP)_id.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_lanes2_id_function

# OWN CHECKS OF THE ID ECO

# The ECO layout against the patched copy, its testbench and its cases, in a
# folder of its own.
LANES2_ID_OWN_DEF ?= $(LANES2_ID)/final/$(LANES2_TOP).def

.PHONY: own-checks-lanes2-id
own-checks-lanes2-id: $(LANES2_ID_SRC)/applied $(LANES2_ID_SYNTH)/files.f
	$(LANES2_MAKE) $(or $(LANES2_ID_CHECKS),own-checks) OWN_BUILD=$(LANES2_ID)/own_checks \
		OWN_DEF=$(abspath $(LANES2_ID_OWN_DEF)) OWN_RTL_FILES="$(LANES2_ID_RTL)" \
		OWN_FILE_LIST=$(LANES2_ID_SYNTH)/files.f OWN_BENCH_FILES="$(LANES2_ID_BENCH_FILES)" \
		OWN_BENCH_CASES=$(LANES2_ID_CASES) OWN_EXCHANGE_FLOPS="$(call lanes2_exchange_flops,$(LANES2_ID_OWN_DEF))"

# PATHS THROUGH THE USED SPARES

# The worst setup and hold paths through the spares that the ECO used, at the slow
# and fast corners in both modes, on the own checks' extraction of the ECO layout.
LANES2_ID_PATHS = $(foreach run,$(PEAK_MIN_PATH_RUNS),$(LANES2_ID)/reports/paths_$(run).rpt)

.PHONY: lanes2-id-paths
lanes2-id-paths: $(LANES2_ID_SRC)/applied
	$(LANES2_MAKE) --no-print-directory $(LANES2_ID_PATHS) OWN_BUILD=$(LANES2_ID)/own_checks \
		OWN_DEF=$(abspath $(LANES2_ID_OWN_DEF))
	@grep -h '^eco paths:' $(LANES2_ID_PATHS)

$(LANES2_ID)/reports/paths_%.rpt: $(LANES2_ID)/eco/used.txt eco/paths.tcl scripts/timing_setup.tcl
	mkdir -p $(dir $@)
	corner=$$(echo $* | sed 's/_[a-z]*$$//'); mode=$$(echo $* | sed 's/.*_//'); \
	$(MAKE) --no-print-directory $(OWN_BUILD)/spef/$$corner.spef; \
	$(own_layout) OWN_CORNER=$$corner OWN_MODE=$$mode OWN_SDC=$(abspath constraints)/$$mode.sdc \
		OWN_LIBS="$(OWN_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" OWN_PARASITICS=$(OWN_BUILD)/spef/$$corner.spef \
		OWN_RC_SETUP=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_PATHS_REPORT=$@ ECO_PATHS_CELLS="$$(paste -sd' ' $<)" \
		$(PNR_RUN) eco/paths.tcl > $@.log 2>&1

# PICTURES

# The grade's routed picture is drawn from the ECO layout, its hand-off, and a
# second one marks every island (its tie cell, met4) and the spares that the ECO
# used (met5) on the placement.
.PHONY: lanes2-id-pictures
lanes2-id-pictures: SRAM_LEFS = $(foreach sram,$(SRAMS),$(LANES2_FLOW_BUILD)/lef/$(sram).lef)
lanes2-id-pictures: $(LANES2_ID_OWN_DEF) eco/picture.tcl flow/picture.tcl
	$(call draw_layout,$(LANES2_ID_OWN_DEF),$(LANES2_ID)/routed.png,4.0)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ADDITIONAL_LEFS="$(SRAM_LEFS)" PICTURE_DEF=$(LANES2_ID_OWN_DEF) \
		PICTURE_PNG=$(LANES2_ID)/spares.png PICTURE_RESOLUTION=4.0 PICTURE_MARK_UM=30 \
		PICTURE_MARKS="spare_*_tie met4 $$(paste -sd' ' $(LANES2_ID)/eco/used.txt | sed 's/\([^ ]*\)/\1 met5/g')" \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl > $(LANES2_ID)/spares.log 2>&1
	cp $(LANES2_ID)/routed.png doc/lanes2_layout.png
	cp $(LANES2_ID)/spares.png doc/lanes2_spares.png
