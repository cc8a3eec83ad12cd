TOP = siarnaq_pcs
THREADS ?= 4
LANES ?= 1
# The LANES value that synthesis and the equivalence reference give the top. The
# two-lane grade's copy has its own default, so it sets none.
DESIGN_LANES ?= $(LANES)
DESIGN_JSON ?= design.json
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW_BUILD = $(abspath build/flow)
# A grade whose clocks differ reads its own copy of the constraints.
CONSTRAINTS ?= $(abspath constraints)
FUNC_SDC = $(CONSTRAINTS)/func.sdc
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/fast/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)
CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk

.PHONY: ci synth cells floorplan place cts grt route final report-place report-cts report-route equiv check-floorplan picture layout-picture signoff power-sources clean-flow
.DELETE_ON_ERROR:

# SOURCES

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_FILES ?= $(RTL_FILES)

# The SRAM views lose their 0.04 ns input slew limit, which no cell meets. The fast
# corner gets its own copy under another library name, since the timer keeps one
# library of a name for all corners.
$(FLOW_BUILD)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/lib/fast/%.lib: $(FLOW_BUILD)/lib/%.lib
	mkdir -p $(dir $@)
	sed '1,/^ *library *(/s/^\( *library *(\)\([^)]*\))/\1\2_fast)/' $< > $@

# The SRAM LEFs state no antenna gate area, so the router would not protect the nets
# into them. The layout reads copies with a gate area on every input pin.
$(FLOW_BUILD)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_BUILD)/synth/files.f: $(DESIGN_JSON) $(SYNTH_FILES)
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(SYNTH_FILES)) > $@

# SYNTHESIS

$(FLOW_BUILD)/synth/$(TOP).v: $(FLOW_BUILD)/synth/files.f $(SYNTH_FILES) $(FUNC_SDC) $(SRAM_LIBS) tools/synth.tcl
	$(call synthesize,$(FLOW_BUILD)/synth,$(DESIGN_LANES),$<)

synth: $(FLOW_BUILD)/synth/$(TOP).v

# Both sizes of the design, for the size decision.
$(FLOW_BUILD)/lanes_%/$(TOP).v: $(FLOW_BUILD)/synth/files.f $(SYNTH_FILES) $(FUNC_SDC) $(SRAM_LIBS) tools/synth.tcl
	mkdir -p $(dir $@)
	$(call synthesize,$(FLOW_BUILD)/lanes_$*,$*,$<)

cells: $(FLOW_BUILD)/lanes_1/$(TOP).v $(FLOW_BUILD)/lanes_2/$(TOP).v
	@for lanes in 1 2; do echo "LANES=$$lanes: $$($(call synthesis_figures,$(FLOW_BUILD)/lanes_$$lanes))"; done

# LAYOUT

# The tree builder's skew bound, which the two-lane grades set for themselves. On
# release 1.7's RTL the one-lane layout came to 0.672 ns of clk_core skew without
# it and 0.580 ns with it, at 3.181 ns of insertion (run record signoff_14).
FLOW_CTS_MAX_SKEW ?= 0.45

GDS_TECH = $(FLOW_BUILD)/gds_tech.lyt
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	DESIGN_NAME=$(TOP) DESIGN_NICKNAME=$(TOP) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(THREADS) KLAYOUT_TECH_FILE=$(GDS_TECH) $(FLOW_TOOL_ARGS)
RESULTS = $(FLOW_BUILD)/orfs/results/sky130hd/$(TOP)/base
FLOORPLAN_HOOKS = flow/config.mk flow/geometry.tcl flow/pins.tcl flow/keepout.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/grid_checks.tcl flow/sdc_checks.tcl flow/scan_swap.tcl $(FUNC_SDC)

$(RESULTS)/1_synth.odb: $(FLOW_BUILD)/synth/$(TOP).v $(FUNC_SDC) $(SRAM_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# A grade whose outline was fixed from an earlier synthesis names it in
# OUTLINE_FIXED; the outline of the present synthesis is then only reported.
$(FLOW_BUILD)/outline.mk: $(RESULTS)/1_synth.odb flow/outline.tcl $(OUTLINE_FIXED)
	RESULTS_DIR=$(RESULTS) OUTLINE_MK=$@ $(PNR_RUN) flow/outline.tcl
ifneq ($(OUTLINE_FIXED),)
	mv $@ $(FLOW_BUILD)/outline_synthesized.mk
	cp $(OUTLINE_FIXED) $@
	@echo "outline: fixed by $(OUTLINE_FIXED): $$(grep '^export DIE_AREA' $@)"
endif

$(RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/outline.mk $(FLOORPLAN_HOOKS)
	$(FLOW) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl \
		flow/spares.tcl flow/spare_areas.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/place_checks.tcl flow/tie_padding.tcl flow/spare_prune.tcl \
		flow/spare_areas.tcl
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_BUILD)/floorplan.def: $(RESULTS)/2_floorplan.odb flow/export.tcl
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) flow/export.tcl

$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v &: $(RESULTS)/3_place.odb flow/export.tcl
	ODB_FILE=$< DEF_FILE=$(FLOW_BUILD)/placed.def VERILOG_FILE=$(FLOW_BUILD)/placed.v $(PNR_RUN) flow/export.tcl

floorplan: $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.def
place: $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/clock_gates.tcl flow/post_cts.tcl flow/gate_pairs.tcl flow/tie_padding.tcl
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/post_global_route.tcl flow/tie_padding.tcl
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/tie_padding.tcl
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs what the routed wires leave, and stands in the place of
# the stock flow's metal fill, which sign-off does not need.
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb flow/eco.tcl flow/tie_padding.tcl flow/leaf_balance.tcl flow/clock_eco.tcl \
		$(FLOW_CLOCK_ECO)
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_final.sdc do-6_report

# The platform's layer setup streams the DEF's placement blockages onto 14/0, which
# the kit does not name, so the merge reads a copy that leaves them out. The
# platform's setting is given as a command-line variable because its own
# configuration would set it again after ours.
$(GDS_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' $< > $@
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(GDS_TECH)
	$(FLOW) do-gds

FINAL = $(FLOW_BUILD)/final

# The stock final report drops the routing obstructions before it writes its DEF,
# so the sign-off DEF is written from its database, which keeps the keep-out's.
$(FINAL)/$(TOP).def: $(RESULTS)/6_final.def flow/export.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$@ $(PNR_RUN) flow/export.tcl

$(FINAL)/$(TOP).gds: $(RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(dir $@)
	klayout -zz -rd in_gds=$< -rd out_gds=$@ -r flow/gds_pins.py > $(FLOW_BUILD)/gds_pins.log 2>&1

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/outline.mk

# The ECO of release 1.2 on this layout.
include eco/peak_min.mk

# The two-lane grade of release 1.3.
include lanes2/lanes2.mk

# The two-lane grade's ID change of release 1.4, on its layout with spares.
include eco/lanes2_id.mk

# The 90 MHz grade of the two-lane block, release 1.5.
include lanes2_90mhz/lanes2_90mhz.mk

# EQUIVALENCE

$(FLOW_BUILD)/equiv/passed: $(FLOW_BUILD)/placed.v $(FLOW_BUILD)/synth/files.f tools/equivalence_job.yaml tools/remove_port.py \
		tools/tools.mk
	$(call equivalence,$(FLOW_BUILD)/synth/files.f,$(FLOW_BUILD)/placed.v,$(FLOW_BUILD)/synth/stages)
	touch $@

equiv: $(FLOW_BUILD)/equiv/passed

# FLOORPLAN CHECK

check_floorplan = CHECK_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_FLOW_CONFIG=flow/config.mk \
	$(PNR_RUN) scripts/check_floorplan.tcl

# The check also runs on a copy with one macro turned and on one with a signal wire
# across the sensor corridor, which it must refuse. Spares are known by name alone,
# so the check and the flow's constraint check after placement must refuse an
# ordinary scan flop tied off like a spare, and where the layout holds spares, the
# check must refuse a spare set beside a macro.
check-floorplan: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def scripts/corridor_wire.py scripts/spare_copies.py
	$(call check_floorplan,$(FLOW_BUILD)/floorplan.def,floorplan)
	$(call check_floorplan,$(FLOW_BUILD)/placed.def,placed)
	sed 's/\(- u_delay_a[./]u_macro .*\) FS ;/\1 N ;/' $(FLOW_BUILD)/floorplan.def > $(FLOW_BUILD)/turned_macro.def
	! $(call check_floorplan,$(FLOW_BUILD)/turned_macro.def,floorplan) > $(FLOW_BUILD)/turned_macro.log 2>&1
	grep -q "u_delay_a is R0, not MX" $(FLOW_BUILD)/turned_macro.log
	python3 scripts/corridor_wire.py $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/corridor_wire.def
	! $(call check_floorplan,$(FLOW_BUILD)/corridor_wire.def,placed) > $(FLOW_BUILD)/corridor_wire.log 2>&1
	grep -q "^FAIL wires: .* has a shape on met3 .* in the keep-out or corridor" $(FLOW_BUILD)/corridor_wire.log
	python3 scripts/spare_copies.py $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/tied_flop.def tied-flop
	! $(call check_floorplan,$(FLOW_BUILD)/tied_flop.def,placed) > $(FLOW_BUILD)/tied_flop.log 2>&1
	grep -q "^FAIL scan: tied_flop is on no chain" $(FLOW_BUILD)/tied_flop.log
	! $(call own_timing,ss_100C_1v60,func) OWN_DEF=$(FLOW_BUILD)/tied_flop.def OWN_PARASITICS=placement \
		$(PNR_RUN) scripts/placed_checks.tcl > $(FLOW_BUILD)/tied_flop_placed.log 2>&1
	grep -q "^FAIL place checks: constraints: [0-9]* unconstrained or unclocked: tied_flop/CLK" $(FLOW_BUILD)/tied_flop_placed.log
	if grep -q -m 1 '^    - spare_' $(FLOW_BUILD)/placed.def; then \
		python3 scripts/spare_copies.py $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/spare_halo.def halo && \
		! $(call check_floorplan,$(FLOW_BUILD)/spare_halo.def,placed) > $(FLOW_BUILD)/spare_halo.log 2>&1 && \
		grep -q "^FAIL spares: spare_[0-9]*_[0-9]*_nand0 lies within [0-9.]* um of " $(FLOW_BUILD)/spare_halo.log; \
	fi

# PICTURE

picture: $(FLOW_BUILD)/placed.png

draw_layout = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/picture.tcl > $(2).log 2>&1

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl
	$(call draw_layout,$<,$@,2.0)

# The routed block's picture in doc/ is generated here, at 4 um a pixel, from the
# layout that is handed off (release 1.2's ECO layout).
layout-picture: $(PEAK_MIN_FINAL)/$(TOP).def flow/picture.tcl
	$(call draw_layout,$<,$(FLOW_BUILD)/routed.png,4.0)
	cp $(FLOW_BUILD)/routed.png doc/layout.png

# CI

SIGNOFF = signoff run signoff/$(TOP).toml -j $(THREADS)
SIGNOFF_PEAK_MIN = signoff run signoff/$(TOP)_peak_min.toml -j $(THREADS)
SIGNOFF_LANES2 = signoff run signoff/$(LANES2_TOP).toml -j $(THREADS)
SIGNOFF_LANES2_ID = signoff run signoff/$(LANES2_TOP)_id.toml -j $(THREADS)
CI_LOGS = $(abspath build/ci)
CI_THREADS ?= 3

# The function checks of the five configurations and the three layouts up to
# global placement run side by side on CI_THREADS each, every part with its own
# log, and every part runs even when another fails. The copies of the patched
# sources are written first, since two parts read each. The early sign-off runs
# need the placement.
CI_PARTS = ci-function ci-peak-min-function ci-lanes2-function ci-lanes2-id-function ci-lanes2-90mhz-function \
	ci-place ci-lanes2-place ci-lanes2-90mhz-place
.PHONY: $(CI_PARTS)

ci: peak-min-src lanes2-src lanes2-id-src lanes2-90mhz-src
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@for part in $(CI_PARTS); do \
		( $(MAKE) --no-print-directory $$part THREADS=$(CI_THREADS) > $(CI_LOGS)/$$part.log 2>&1; \
		  echo $$? > $(CI_LOGS)/$$part.status ) & \
	done; wait
	@status=0; for part in $(CI_PARTS); do \
		echo "==== $$part: exit $$(cat $(CI_LOGS)/$$part.status)"; grep -h -E '^(PASS|FAIL|SIGNOFF|make.*Error)' $(CI_LOGS)/$$part.log; \
		test "$$(cat $(CI_LOGS)/$$part.status)" = 0 || { status=1; tail -30 $(CI_LOGS)/$$part.log; }; \
	done; exit $$status

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-peak-min-function: peak-min-src
	$(SIGNOFF_PEAK_MIN) --only lock,design,bench,mutants,coverage --out build/signoff/ci_peak_min_function

ci-lanes2-function: lanes2-src
	$(SIGNOFF_LANES2) --only lock,design,bench,mutants,coverage --out build/signoff/ci_lanes2_function

ci-place: place
	@status=0; \
	$(MAKE) --no-print-directory equiv || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(SIGNOFF) --early $(FLOW_BUILD)/placed.def --out build/signoff/ci_early || status=1; \
	exit $$status

ci-lanes2-place: lanes2-place
	@status=0; \
	$(MAKE) --no-print-directory lanes2-equiv || status=1; \
	$(MAKE) --no-print-directory lanes2-check-floorplan || status=1; \
	$(SIGNOFF_LANES2) --early $(LANES2_FLOW_BUILD)/placed.def --out build/signoff/ci_lanes2_early || status=1; \
	exit $$status

# SIGN-OFF

# The five layouts are rebuilt as needed (release 1.1's, the ECO on it, the
# two-lane grade with spares and the ID ECO on it, the 90 MHz grade), then the
# whole sign-off run and the project's own checks on each. Two streams run side by
# side, each on THREADS: the two-lane grade's two configurations, and the one-lane
# grade's two followed by the 90 MHz grade. A third stream beside them ran the
# machine out of its 47 GB of memory. Every part runs even when another fails.
# SIGNOFF_RECORD=--record renews runs/signoff.csv, and then the streams run one
# after the other, since each run rewrites that file.
.PHONY: signoff-one-lane signoff-lanes2 signoff-one-lane-90mhz
signoff: final $(FINAL)/power_sources.toml peak-min-final peak-min-synth $(PEAK_MIN_FINAL)/power_sources.toml lanes2-final \
		lanes2-id-final lanes2-id-synth lanes2-90mhz-final
	$(MAKE) --no-print-directory -j $(if $(SIGNOFF_RECORD),1,2) --output-sync=target signoff-one-lane-90mhz signoff-lanes2

signoff-one-lane-90mhz:
	@status=0; \
	$(MAKE) --no-print-directory signoff-one-lane || status=1; \
	$(MAKE) --no-print-directory signoff-lanes2-90mhz || status=1; \
	exit $$status

signoff-one-lane:
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_RECORD) -D power_sources=build/flow/final/power_sources.toml --out build/signoff/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF_PEAK_MIN) $(SIGNOFF_RECORD) -D power_sources=build/peak_min/final/power_sources.toml \
		--out build/signoff/$(TOP)_peak_min || status=1; \
	$(MAKE) own-checks-peak-min || status=1; \
	exit $$status

signoff-lanes2:
	@status=0; \
	$(SIGNOFF_LANES2) $(SIGNOFF_RECORD) -D power_sources=$(LANES2_FINAL)/power_sources.toml \
		--out build/signoff/$(LANES2_TOP) || status=1; \
	$(MAKE) own-checks-lanes2 || status=1; \
	$(SIGNOFF_LANES2_ID) $(SIGNOFF_RECORD) -D power_sources=$(LANES2_ID)/final/power_sources.toml \
		--out build/signoff/$(LANES2_TOP)_id || status=1; \
	$(MAKE) own-checks-lanes2-id || status=1; \
	$(MAKE) lanes2-id-compare || status=1; \
	exit $$status

# The sign-off power sources, at both ends of every routed met5 strap.
$(FINAL)/power_sources.toml: $(FINAL)/$(TOP).def flow/power_sources.py
	python3 flow/power_sources.py $< $@

# The default table of the sign-off configuration, for runs by hand.
power-sources: $(FINAL)/power_sources.toml
	cp $< signoff/power_sources.toml

# PLACEMENT REPORT

# $(1) stage, $(2) wires, $(3) report stem
report_stage = $(FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(3) \
	REPORT_STAGE=$(1) REPORT_WIRES=$(2) STAGE_REPORT=$(FLOW_BUILD)/reports/$(3)_timing.txt \
	STAGE_CONGESTION=$(FLOW_BUILD)/reports/$(3)_congestion.rpt > /dev/null

$(FLOW_BUILD)/reports/place_timing.txt: $(RESULTS)/3_place.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	$(call report_stage,3_place,placement,place)

$(FLOW_BUILD)/reports/cts_timing.txt: $(RESULTS)/4_cts.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	$(call report_stage,4_cts,tree,cts)

# The routed database is timed on its global-route estimates. Extracted again in a
# fresh session of the layout tool it read 0.43 ns more setup slack and 0.10 ns less
# hold slack than sign-off, where the estimates came within 0.07 and 0.02 ns.
$(FLOW_BUILD)/reports/route_timing.txt: $(RESULTS)/6_1_fill.odb flow/report_stage.tcl
	mkdir -p $(dir $@)
	$(call report_stage,6_1_fill,global_routing,route)

# The failing setup endpoints at the slow corner by unit and path class, with the
# worst path of each class. $(1) stage, $(2) wires, $(3) report stem
failing_endpoints = $(FLOW) run RUN_SCRIPT=$(abspath scripts/failing_endpoints.tcl) RUN_LOG_NAME_STEM=failing_$(3) \
	FAILING_ODB=$(1).odb FAILING_SDC=$(1).sdc FAILING_WIRES=$(2) FAILING_REPORT=$(FLOW_BUILD)/reports/$(3)_failing.txt \
	FAILING_PATHS=$(FLOW_BUILD)/reports/$(3)_failing_paths.txt > /dev/null

$(FLOW_BUILD)/reports/place_failing.txt: $(RESULTS)/3_place.odb scripts/failing_endpoints.tcl
	mkdir -p $(dir $@)
	$(call failing_endpoints,3_place,placement,place)

$(FLOW_BUILD)/reports/grt_failing.txt: $(RESULTS)/5_1_grt.odb scripts/failing_endpoints.tcl
	mkdir -p $(dir $@)
	$(call failing_endpoints,5_1_grt,global_routing,grt)

.PHONY: failing-place failing-grt
failing-place: $(FLOW_BUILD)/reports/place_failing.txt
failing-grt: $(FLOW_BUILD)/reports/grt_failing.txt

report-place: $(FLOW_BUILD)/reports/place_timing.txt
report-cts: $(FLOW_BUILD)/reports/cts_timing.txt
report-route: $(FLOW_BUILD)/reports/route_timing.txt

include scripts/own_checks.mk
include flow/views.mk
include eco/peak_min_views.mk
include flow/spare_reach.mk
include scripts/sram_guard_band.mk
