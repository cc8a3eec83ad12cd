# RELEASE 1.5: THE 90 MHZ GRADE OF THE TWO-LANE BLOCK

# clk_core at 90 MHz and clk_cfg at 45 MHz, a layout of its own from synthesis of
# a copy of the two-lane grade's sources.
G90_TOP = siarnaq_pcs_lanes2_90mhz
G90 = $(abspath build/lanes2_90mhz)
G90_SRC = $(G90)/src
G90_JSON = lanes2_90mhz/$(G90_TOP).json
G90_FLOW_BUILD = $(G90)/flow
G90_FINAL = $(G90_FLOW_BUILD)/final

.PHONY: lanes2-90mhz-src lanes2-90mhz-synth lanes2-90mhz-place lanes2-90mhz-final lanes2-90mhz-equiv \
	lanes2-90mhz-check-floorplan lanes2-90mhz-outline lanes2-90mhz-failing-place lanes2-90mhz-failing-grt

# THE GRADE'S COPY

# The two-lane ID ECO's patched copy (release 1.2's PEAK_MIN patch, LANES = 2 with
# the top renamed, the ID patch), then the grade's revision patch, which reads 1 in
# ID[7:4] and sets the bench's expected ID, and the cases at the grade's offset
# bound (offset_case.mk). The trial at 90 MHz showed no path that
# the layout flow does not close, so the grade adds no pipeline stage and has no
# patch for one (run record lanes2_90mhz_01). A patch must apply exactly as written
# (no fuzz). The top is then renamed, with the bench's instance, and the constraints
# are copied with the grade's clocks. Each substitution must match exactly once, or
# the copy is not made.
G90_PATCHES = lanes2_90mhz/revision.patch
G90_CLK_CORE_NS = 11.111
G90_CLK_CORE_SETUP_UNCERTAINTY = 0.333
G90_CLK_CFG_SETUP_UNCERTAINTY = 0.667

$(G90_SRC)/applied: $(LANES2_ID_SRC)/applied $(G90_PATCHES) constraints/func.sdc constraints/shift.sdc lanes2/substitute.py \
		lanes2_90mhz/lanes2_90mhz.mk lanes2_90mhz/offset_case.py
	rm -rf $(G90_SRC)
	mkdir -p $(G90_SRC)
	cp -r $(LANES2_ID_SRC)/rtl $(LANES2_ID_SRC)/tb $(LANES2_ID_SRC)/model $(LANES2_ID_SRC)/tests $(G90_SRC)/
	$(foreach patch,$(G90_PATCHES),patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(G90_SRC) < $(patch) &&) true
	mv $(G90_SRC)/rtl/$(LANES2_TOP).sv $(G90_SRC)/rtl/$(G90_TOP).sv
	$(substitute) $(G90_SRC)/rtl/$(G90_TOP).sv '^module $(LANES2_TOP) #\(' 'module $(G90_TOP) #('
	$(substitute) $(G90_SRC)/tb/tb_$(ONE_LANE_TOP).sv '^  $(LANES2_TOP) dut \($$' '  $(G90_TOP) dut ('
	mkdir -p $(G90_SRC)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(G90_SRC)/constraints/
	$(substitute) $(G90_SRC)/constraints/func.sdc '^(create_clock -name clk_core -period )13\.333( .*)$$' \
		'\g<1>$(G90_CLK_CORE_NS)\2'
	$(substitute) $(G90_SRC)/constraints/func.sdc '^(set_clock_uncertainty -setup )0\.400( \[get_clocks clk_core\])$$' \
		'\g<1>$(G90_CLK_CORE_SETUP_UNCERTAINTY)\2'
	$(substitute) $(G90_SRC)/constraints/func.sdc '^(set_clock_uncertainty -setup )0\.800( \[get_clocks clk_cfg\])$$' \
		'\g<1>$(G90_CLK_CFG_SETUP_UNCERTAINTY)\2'
	python3 lanes2_90mhz/offset_case.py --offset $(G90_OFFSET_CYCLES) --period-ns $(G90_CLK_CORE_NS) \
		$(G90_SRC)/model $(G90_SRC)/tests/cases > $(G90_SRC)/offset_cases.log || (cat $(G90_SRC)/offset_cases.log; exit 1)
	touch $@

lanes2-90mhz-src: $(G90_SRC)/applied

# LAYOUT

# The grade is built by this Makefile's own rules in a build folder of its own,
# with its top, design description, constraints and the two-lane grade's settings
# of release 1.4 (corner blockages, spare islands, tie padding, the tree's skew
# bound), and the clock leaf balance of the ECO stage, since its clk_core skew came
# to 0.618 ns on release 1.7's RTL (run record signoff_14). Its outline was fixed
# from the first synthesis of its copy at 90 MHz.
G90_OUTLINE = $(wildcard lanes2_90mhz/outline.mk)
G90_SETTINGS = TOP=$(G90_TOP) FLOW_BUILD=$(G90_FLOW_BUILD) DESIGN_JSON=$(G90_JSON) LANES=2 DESIGN_LANES= \
	OWN_BUILD=$(G90)/own_checks CONSTRAINTS=$(G90_SRC)/constraints BENCH_PERIOD_NS=$(G90_CLK_CORE_NS) \
	FLOW_CORNER_SIDE=60 FLOW_SPARE_PITCH=200 FLOW_SPARE_PRUNE=1 FLOW_TIE_PADDING=1 FLOW_CTS_MAX_SKEW=0.45 FLOW_LEAF_BALANCE=0.60 \
	$(if $(G90_OUTLINE),OUTLINE_FIXED=$(abspath $(G90_OUTLINE)))
G90_MAKE = $(MAKE) --no-print-directory $(G90_SETTINGS)

lanes2-90mhz-synth: $(G90_SRC)/applied
	$(G90_MAKE) synth
	@echo "$(G90_TOP): $$($(call synthesis_figures,$(G90_FLOW_BUILD)/synth))"

lanes2-90mhz-place: $(G90_SRC)/applied
	$(G90_MAKE) place

lanes2-90mhz-final: $(G90_SRC)/applied
	$(G90_MAKE) final $(G90_FINAL)/power_sources.toml

lanes2-90mhz-equiv: $(G90_SRC)/applied
	$(G90_MAKE) equiv

lanes2-90mhz-check-floorplan: $(G90_SRC)/applied
	$(G90_MAKE) check-floorplan

# The outline of the present synthesis, written into the grade's fixed outline.
# Run once, from the first synthesis of the copy at 90 MHz.
lanes2-90mhz-outline: $(G90_SRC)/applied
	$(MAKE) --no-print-directory $(filter-out OUTLINE_FIXED=%,$(G90_SETTINGS)) $(G90_FLOW_BUILD)/outline.mk
	{ echo "# The 90 MHz grade's outline, written by make lanes2-90mhz-outline from the first"; \
	  echo "# synthesis of its copy at 90 MHz, and fixed from then on."; \
	  cat $(G90_FLOW_BUILD)/outline.mk; } > lanes2_90mhz/outline.mk

# The failing setup endpoints at the slow corner by unit and path class, placed
# and globally routed.
lanes2-90mhz-failing-place: $(G90_SRC)/applied
	$(G90_MAKE) failing-place
	head -60 $(G90_FLOW_BUILD)/reports/place_failing.txt

lanes2-90mhz-failing-grt: $(G90_SRC)/applied
	$(G90_MAKE) failing-grt
	head -60 $(G90_FLOW_BUILD)/reports/grt_failing.txt

# OWN CHECKS

# Every own check runs in the grade's settings on its final layout, against the
# grade's copy, its bench at LANES = 2 and 90 MHz, its cases and its constraints.
# PEAK_MIN's flops are found among the clk_cfg exchange flops.
G90_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G90_JSON)"))["files"]))')
G90_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G90_JSON)"))["bench"]["files"]))')
G90_EXCHANGE_FLOPS = u_regs.min_peak*

.PHONY: own-checks-lanes2-90mhz
own-checks-lanes2-90mhz: $(G90_SRC)/applied
	$(G90_MAKE) own-checks OWN_DEF=$(G90_FINAL)/$(G90_TOP).def OWN_RTL_FILES="$(G90_RTL)" \
		OWN_FILE_LIST=$(G90_FLOW_BUILD)/synth/files.f OWN_BENCH_FILES="$(G90_BENCH)" \
		OWN_BENCH_CASES=$(G90_SRC)/tests/cases OWN_EXCHANGE_FLOPS="$(G90_EXCHANGE_FLOPS)"

# The cases at the grade's offset bound, which the copy holds beside the bench's
# own, so that its sign-off bench runs them with the bench's offset cases.
include lanes2_90mhz/offset_case.mk

# SIGN-OFF

SIGNOFF_G90 = signoff run signoff/$(G90_TOP).toml -j $(THREADS)

.PHONY: signoff-lanes2-90mhz ci-lanes2-90mhz-function ci-lanes2-90mhz-place
signoff-lanes2-90mhz: lanes2-90mhz-src
	@status=0; \
	$(SIGNOFF_G90) $(SIGNOFF_RECORD) -D power_sources=$(G90_FINAL)/power_sources.toml \
		--out build/signoff/$(G90_TOP) || status=1; \
	$(MAKE) own-checks-lanes2-90mhz || status=1; \
	exit $$status

# CI: the grade's function checks, and its flow through global placement with the
# floorplan check, the placed netlist's equivalence and the early sign-off run.
ci-lanes2-90mhz-function: lanes2-90mhz-src
	$(SIGNOFF_G90) --only lock,design,bench,mutants,coverage --out build/signoff/ci_lanes2_90mhz_function

ci-lanes2-90mhz-place: lanes2-90mhz-place
	@status=0; \
	$(MAKE) --no-print-directory lanes2-90mhz-equiv || status=1; \
	$(MAKE) --no-print-directory lanes2-90mhz-check-floorplan || status=1; \
	$(SIGNOFF_G90) --early $(G90_FLOW_BUILD)/placed.def --out build/signoff/ci_lanes2_90mhz_early || status=1; \
	exit $$status

# VIEWS

# The grade's views are written and read back by the views rules of release 1.1,
# run in the grade's settings, from its final layout, with a pin map of its own.
G90_VIEWS = $(G90)/views
G90_VIEWS_DEF = $(G90_FINAL)/$(G90_TOP).def
G90_VIEWS_GDS = $(G90_FINAL)/$(G90_TOP).gds
G90_LAYOUT = the 90 MHz layout of commit $(shell git rev-parse --short HEAD) (release 1.7)
G90_VIEWS_MAKE = $(G90_MAKE) VIEWS=$(G90_VIEWS) VIEWS_DEF=$(G90_VIEWS_DEF) VIEWS_GDS=$(G90_VIEWS_GDS) \
	VIEWS_LAYOUT="$(G90_LAYOUT)"
G90_NAMED_VIEWS = $(foreach view,.lef .gds .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib),\
	$(G90_VIEWS)/$(G90_TOP)$(view))

.PHONY: views-lanes2-90mhz views-names-90mhz pin-map-lanes2-90mhz

ifneq ($(origin VIEWS),command line)
views: views-lanes2-90mhz
endif

views-lanes2-90mhz: $(G90_SRC)/applied
	@status=0; \
	$(G90_VIEWS_MAKE) views OWN_EXCHANGE_FLOPS="$(G90_EXCHANGE_FLOPS)" || status=1; \
	$(MAKE) --no-print-directory $(G90_VIEWS)/readback/pin_map.log || status=1; \
	$(MAKE) --no-print-directory views-names-90mhz || status=1; \
	exit $$status

pin-map-lanes2-90mhz: $(G90_SRC)/applied
	$(G90_MAKE) $(G90_VIEWS_DEF)
	python3 flow/pin_map.py $(G90_VIEWS_DEF) doc/pin_map_lanes2_90mhz.rst "$(G90_LAYOUT)" pin-map-lanes2-90mhz

$(eval $(call grade_pin_map,$(G90_VIEWS),$(G90_VIEWS_DEF),doc/pin_map_lanes2_90mhz.rst,$(G90_LAYOUT),pin-map-lanes2-90mhz,90 MHz))

# No view of the grade may share its cell name with the two-lane or the one-lane
# grade's, nor those two with each other. Their views are written first where they
# are missing. A copy of the grade's abstract with the two-lane macro name must be
# refused.
G90_NAMES = $(G90_VIEWS)/readback
g90_names = klayout -zz -rd grade="90 MHz grade" -rd grade_views="$(1)" -rd other="two-lane grade" \
	-rd other_views="$(LANES2_NAMED_VIEWS)" -rd third="one-lane grade" -rd third_views="$(ONE_LANE_NAMED_VIEWS)" \
	-r flow/names_readback.py

views-names-90mhz: flow/names_readback.py
	@$(MAKE) --no-print-directory $(ONE_LANE_NAMED_VIEWS)
	@$(LANES2_VIEWS_MAKE) $(LANES2_NAMED_VIEWS)
	@mkdir -p $(G90_NAMES) $(G90_VIEWS)/work
	@$(call g90_names,$(G90_NAMED_VIEWS)) > $(G90_NAMES)/names.log 2>&1; \
	status=$$?; grep -h '^\(PASS\|FAIL\|names: \)' $(G90_NAMES)/names.log | grep -v '^names: [a-zA-Z0-9 -]* grade, '; \
	test $$status -eq 0 && grep -q '^PASS names' $(G90_NAMES)/names.log
	@sed 's/^\(MACRO\|END\) $(G90_TOP)$$/\1 $(LANES2_TOP)/' $(G90_VIEWS)/$(G90_TOP).lef > $(G90_VIEWS)/work/renamed.lef
	@test "$$(grep -c '^\(MACRO\|END\) $(LANES2_TOP)$$' $(G90_VIEWS)/work/renamed.lef)" = 2
	@! $(call g90_names,$(filter-out %.lef,$(G90_NAMED_VIEWS)) $(G90_VIEWS)/work/renamed.lef) \
		> $(G90_NAMES)/names_equal.log 2>&1
	@grep -q "^names: the 90 MHz grade's LEF macro $(LANES2_TOP) (renamed.lef) is also the two-lane grade's" \
		$(G90_NAMES)/names_equal.log
	@echo "names: refuses a copy of the 90 MHz abstract whose macro is named $(LANES2_TOP)"

# The default power sources of the grade's configuration, for runs by hand.
.PHONY: lanes2-90mhz-power-sources
lanes2-90mhz-power-sources: lanes2-90mhz-final
	cp $(G90_FINAL)/power_sources.toml signoff/power_sources_lanes2_90mhz.toml

# PICTURE

# The routed grade at 4 um a pixel.
.PHONY: lanes2-90mhz-picture
lanes2-90mhz-picture: SRAM_LEFS = $(foreach sram,$(SRAMS),$(G90_FLOW_BUILD)/lef/$(sram).lef)
lanes2-90mhz-picture: $(G90_FINAL)/$(G90_TOP).def flow/picture.tcl
	$(call draw_layout,$<,$(G90)/routed.png,4.0)
	cp $(G90)/routed.png doc/lanes2_90mhz_layout.png
