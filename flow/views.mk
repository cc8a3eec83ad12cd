# HAND-OFF VIEWS

VIEWS = $(abspath build/views)
VIEWS_DEF ?= $(FINAL)/$(TOP).def
VIEWS_GDS ?= $(FINAL)/$(TOP).gds
VIEWS_LAYOUT ?= the final layout of commit $(shell git rev-parse --short HEAD)
VIEWS_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
views_libs = $(OWN_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES = func shift
VIEWS_WORK = $(VIEWS)/work
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/sdc/$(mode)_$(corner).sdc))
VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v \
	$(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_READBACK = $(foreach check,lef lef_closed gds gds_moved gds_layers gds_foreign sdc sdc_renamed liberty liberty_wrong_corner, \
	$(VIEWS)/readback/$(check).log)

.PHONY: views pin-map

# The parasitics and the clock figures come from the own checks' rules, moved
# into the views' folder. A miss in the clock check fails the target after the
# other views and the clock report are written.
views: $(VIEWS_DEF) $(VIEWS_GDS)
	$(MAKE) --no-print-directory OWN_BUILD=$(VIEWS) OWN_DEF=$(VIEWS_DEF) $(VIEWS_SPEFS)
	$(MAKE) --no-print-directory $(VIEWS_FILES) $(VIEWS_READBACK)
	@status=0; \
	$(MAKE) --no-print-directory OWN_BUILD=$(VIEWS) OWN_DEF=$(VIEWS_DEF) check-clock-regions || status=1; \
	$(MAKE) --no-print-directory $(VIEWS)/$(TOP)_clocks.rpt || status=1; \
	exit $$status

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# ABSTRACT AND NETLISTS

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS_WORK)/openings.txt $(VIEWS_WORK)/ports.txt \
		$(VIEWS_WORK)/clock_gates.txt &: \
		$(VIEWS_DEF) $(VIEWS_LEFS) flow/views.tcl flow/openings.tcl
	mkdir -p $(VIEWS)/logs $(VIEWS_WORK)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_ABSTRACT_OPTIONS="$(VIEWS_ABSTRACT_OPTIONS)" \
		VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_WRITTEN_LEF=$(VIEWS_WORK)/written.lef VIEWS_OPENINGS=$(VIEWS_WORK)/openings.txt \
		VIEWS_NETLIST=$(VIEWS)/$(TOP).v VIEWS_PG_NETLIST=$(VIEWS)/$(TOP).pg.v VIEWS_CLOCK_GATES=$(VIEWS_WORK)/clock_gates.txt \
		VIEWS_PORTS=$(VIEWS_WORK)/ports.txt $(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
		|| (grep -h '^FAIL' $(VIEWS)/logs/abstract.log || tail -5 $(VIEWS)/logs/abstract.log; exit 1)
	grep -h '^abstract:' $(VIEWS)/logs/abstract.log

# TIMING MODELS

# The inputs' driving cell is left out of the constraints that the models are
# written from, since the writer would count it into every arc and the chip adds
# its own drivers.
$(VIEWS)/timing/func.sdc: $(FUNC_SDC)
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# One corner is loaded in each session. With several loaded, the timer gives every
# model the slow corner's clock-to-output delays, which would hide hold misses at
# the chip.
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/spef/%.spef $(VIEWS)/timing/func.sdc $(VIEWS_DEF) $(VIEWS_LEFS) $(SRAM_LIBS) flow/views.tcl \
		scripts/parasitic_annotation.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_libs,$*)" VIEWS_DEF=$(VIEWS_DEF) \
		VIEWS_SDC=$(VIEWS)/timing/func.sdc VIEWS_SPEF=$< VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$@ \
		$(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/timing_$*.log 2>&1 \
		|| (grep -h '^FAIL' $(VIEWS)/logs/timing_$*.log || tail -5 $(VIEWS)/logs/timing_$*.log; exit 1)

# CONSTRAINTS

# Each mode and corner is resolved in a session of its own on the routed layout,
# where the sign-off timer reads the committed constraints with the built tree.
# The layout tool's timer gave 0.38 to 0.57 ns more slack than OpenSTA on the
# reset paths of the same layout, so OpenROAD resolves them, and OpenSTA, which
# sign-off also runs, reads them back. $(1) mode, $(2) corner
define resolve_sdc
	mkdir -p $(VIEWS)/logs $(VIEWS_WORK) $(VIEWS)/sdc
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DEF=$(VIEWS_DEF) \
		VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODE_SDC=$(CONSTRAINTS)/$(1).sdc \
		VIEWS_SPEF=$(VIEWS)/spef/$(2).spef VIEWS_SLACKS=$(VIEWS_WORK)/$(1)_$(2).slacks \
		VIEWS_CLOCKS=$(VIEWS_WORK)/$(1)_$(2).clocks VIEWS_WRITTEN_SDC=$(VIEWS_WORK)/$(1)_$(2).written.sdc \
		VIEWS_SDC=$(VIEWS)/sdc/$(1)_$(2).sdc \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$(1)_$(2).log 2>&1 \
		|| (grep -h '^FAIL' $(VIEWS)/logs/sdc_$(1)_$(2).log || tail -5 $(VIEWS)/logs/sdc_$(1)_$(2).log; exit 1)
endef

$(VIEWS)/sdc/func_%.sdc: $(VIEWS)/spef/%.spef $(CONSTRAINTS)/func.sdc $(VIEWS_DEF) $(VIEWS_LEFS) $(SRAM_LIBS) flow/views_sdc.tcl \
		scripts/parasitic_annotation.tcl
	$(call resolve_sdc,func,$*)

$(VIEWS)/sdc/shift_%.sdc: $(VIEWS)/spef/%.spef $(CONSTRAINTS)/shift.sdc $(VIEWS_DEF) $(VIEWS_LEFS) $(SRAM_LIBS) flow/views_sdc.tcl \
		scripts/parasitic_annotation.tcl
	$(call resolve_sdc,shift,$*)

# READ-BACK

# OpenROAD reads the abstract beside the routed DEF, and the keep-out and its
# corridor must be open in it.
lef_readback = READBACK_LEFS="$(VIEWS_LEFS)" READBACK_DEF=$(VIEWS_DEF) READBACK_LEF=$(1) \
	openroad -no_splash -no_init -threads $(THREADS) -exit flow/lef_readback.tcl

$(VIEWS)/readback/lef.log: $(VIEWS)/$(TOP).lef $(VIEWS_DEF) flow/lef_readback.tcl flow/openings.tcl
	mkdir -p $(dir $@)
	$(call lef_readback,$<) > $@.new 2>&1; \
		status=$$?; grep -h '^\(def\|lef\|openings\|PASS\|FAIL\)' $@.new; test $$status -eq 0 && grep -q '^PASS ' $@.new
	mv $@.new $@

# A copy of the abstract with a met3 shape across the corridor and a met4 shape
# in the keep-out must be refused for both.
$(VIEWS)/readback/lef_closed.log: $(VIEWS)/$(TOP).lef $(VIEWS_WORK)/openings.txt $(VIEWS_DEF) flow/lef_readback.tcl
	mkdir -p $(dir $@)
	awk 'FNR == NR { area[$$1] = $$2 " " $$3 " " $$4 " " $$5; next } \
		{ print } /^  OBS$$/ { print "    LAYER met3 ;\n     RECT  " area["corridor"] " ;\n    LAYER met4 ;\n     RECT  " area["keepout"] " ;" }' \
		$(VIEWS_WORK)/openings.txt $< > $(VIEWS_WORK)/closed.lef
	! $(call lef_readback,$(VIEWS_WORK)/closed.lef) > $@.new 2>&1
	grep -q 'obstruction shapes on met3 in the corridor' $@.new
	grep -q 'obstruction shapes on met4 in the keep-out' $@.new
	@echo "lef read-back: refuses a copy with obstructions in the keep-out and the corridor"
	mv $@.new $@

# KLayout looks at the GDS that ships, which must draw nothing in either opening.
gds_openings = klayout -zz -rd in_gds=$(VIEWS)/$(TOP).gds -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	-rd openings_file=$(1) -r flow/gds_openings.py

$(VIEWS)/readback/gds.log: $(VIEWS)/$(TOP).gds $(VIEWS_WORK)/openings.txt flow/gds_openings.py
	mkdir -p $(dir $@)
	$(call gds_openings,$(VIEWS_WORK)/openings.txt) > $@.new 2>&1; \
		status=$$?; grep -h '^\(gds\|PASS\|FAIL\)' $@.new; test $$status -eq 0 && grep -q '^PASS ' $@.new
	mv $@.new $@

# The same check with the keep-out moved west by its own width, onto cells and
# wires, must fail.
$(VIEWS)/readback/gds_moved.log: $(VIEWS)/$(TOP).gds $(VIEWS_WORK)/openings.txt flow/gds_openings.py
	mkdir -p $(dir $@)
	awk '$$1 == "keepout" { width = $$4 - $$2; $$2 -= width; $$4 -= width } { print }' $(VIEWS_WORK)/openings.txt \
		> $(VIEWS_WORK)/moved_openings.txt
	! $(call gds_openings,$(VIEWS_WORK)/moved_openings.txt) > $@.new 2>&1
	grep -q 'shapes on met1.drawing in the keep-out' $@.new
	@echo "gds openings: refuses a keep-out moved onto the logic"
	mv $@.new $@

# Every layer and datatype in the GDS must be one that the kit's layer properties
# name, and a copy with one shape on 14/0 must be refused.
KIT_LAYERS = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
gds_layers = klayout -zz -rd in_gds=$(1) -rd layer_file=$(KIT_LAYERS) -r flow/gds_layers.py

$(VIEWS)/readback/gds_layers.log: $(VIEWS)/$(TOP).gds flow/gds_layers.py
	mkdir -p $(dir $@)
	$(call gds_layers,$<) > $@.new 2>&1; \
		status=$$?; grep -h '^\(gds\|PASS\|FAIL\)' $@.new; test $$status -eq 0 && grep -q '^PASS ' $@.new
	mv $@.new $@

$(VIEWS)/readback/gds_foreign.log: $(VIEWS)/$(TOP).gds flow/gds_layers.py
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(call gds_layers,$<) -rd foreign_copy=$(VIEWS_WORK)/foreign.gds > $@.new 2>&1
	! $(call gds_layers,$(VIEWS_WORK)/foreign.gds) >> $@.new 2>&1
	grep -q '^gds: 14/0 is not a kit layer' $@.new
	@echo "gds layers: refuses a copy with a shape on 14/0"
	mv $@.new $@

# OpenSTA reads each mode and corner's constraints against the netlist, without
# the sign-off helper, and times every port as the layout did.
# $(1) mode, $(2) corner, $(3) constraints
sdc_readback = READBACK_LIBS="$(call views_libs,$(2))" READBACK_NETLIST=$(VIEWS)/$(TOP).v READBACK_TOP=$(TOP) \
	READBACK_SDC=$(3) READBACK_SPEF=$(VIEWS)/spef/$(2).spef READBACK_CLOCKS=$(VIEWS_WORK)/$(1)_$(2).clocks \
	READBACK_SLACKS=$(VIEWS_WORK)/$(1)_$(2).slacks sta -no_splash -exit flow/sdc_readback.tcl

$(VIEWS)/readback/sdc.log: $(VIEWS_SDC) $(VIEWS)/$(TOP).v $(VIEWS_SPEFS) flow/sdc_readback.tcl
	mkdir -p $(dir $@)
	@rm -f $@.new
	@status=0; \
	for mode in $(VIEWS_MODES); do \
		for corner in $(VIEWS_CORNERS); do \
			$(call sdc_readback,$${mode},$${corner},$(VIEWS)/sdc/$${mode}_$${corner}.sdc) >> $@.new 2>&1 \
				&& tail -1 $@.new | grep -q '^PASS ' || status=1; \
		done; \
	done; \
	grep -h '^sdc: [0-9]\|^PASS\|^FAIL' $@.new; \
	test $$status -eq 0
	@mv $@.new $@

# Copies with a port renamed (func) and a clock renamed (shift) must be refused.
$(VIEWS)/readback/sdc_renamed.log: $(VIEWS)/sdc/func_ss_100C_1v60.sdc $(VIEWS)/sdc/shift_ss_100C_1v60.sdc \
		$(VIEWS)/$(TOP).v flow/sdc_readback.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	sed 's/m_axis_pix_tvalid/m_axis_pix_valid/' $(VIEWS)/sdc/func_ss_100C_1v60.sdc > $(VIEWS_WORK)/port_renamed.sdc
	sed 's/-name clk_pix_b /-name clk_pixel_b /' $(VIEWS)/sdc/shift_ss_100C_1v60.sdc > $(VIEWS_WORK)/clock_renamed.sdc
	! $(call sdc_readback,func,ss_100C_1v60,$(VIEWS_WORK)/port_renamed.sdc) > $@.new 2>&1
	grep -q "port 'm_axis_pix_valid' not found" $@.new
	! $(call sdc_readback,shift,ss_100C_1v60,$(VIEWS_WORK)/clock_renamed.sdc) >> $@.new 2>&1
	grep -q "no clock clk_pix_b" $@.new
	@echo "sdc read-back: refuses a copy with a port renamed and one with a clock renamed"
	mv $@.new $@

# The block's own timing of a few arcs on the routed netlist, in a session of its
# own for each corner, under the constraints that the models are written from.
VIEWS_ARCS = m_axis_pix_tvalid clk_core s_axil_wdata[0] clk_cfg cam_a_data[0] clk_pix_a

$(VIEWS)/readback/arcs_%.txt: $(VIEWS)/sdc/func_%.sdc $(VIEWS)/spef/%.spef $(VIEWS)/$(TOP).v flow/block_arcs.tcl \
		scripts/parasitic_annotation.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK) $(VIEWS)/logs
	sed '/^set_driving_cell /d' $< > $(VIEWS_WORK)/arcs_$*.sdc
	ARCS_LIBS="$(call views_libs,$*)" ARCS_NETLIST=$(VIEWS)/$(TOP).v ARCS_TOP=$(TOP) ARCS_SDC=$(VIEWS_WORK)/arcs_$*.sdc \
		ARCS_SPEF=$(VIEWS)/spef/$*.spef ARCS_PROBES="$(VIEWS_ARCS)" ARCS_FILE=$@ \
		sta -no_splash -exit flow/block_arcs.tcl > $(VIEWS)/logs/arcs_$*.log 2>&1 \
		|| (grep -h '^FAIL' $(VIEWS)/logs/arcs_$*.log || tail -5 $(VIEWS)/logs/arcs_$*.log; rm -f $@; exit 1)

# OpenSTA reads each model, and times it under the same probes, within 50 ps of
# the block's own figures. $(1) model, $(2) arcs corner
VIEWS_ARCS_TOLERANCE = 0.05
liberty_readback = READBACK_LIBERTY=$(1) READBACK_CELL=$(TOP) READBACK_PORTS=$(VIEWS_WORK)/ports.txt \
	READBACK_ARCS=$(VIEWS)/readback/arcs_$(2).txt READBACK_ARCS_SDC=$(VIEWS_WORK)/arcs_$(2).sdc \
	READBACK_WRAPPER=$(VIEWS_WORK)/wrapper_$(notdir $(basename $(1)))_$(2).v READBACK_TOLERANCE=$(VIEWS_ARCS_TOLERANCE) \
	sta -no_splash -exit flow/liberty_readback.tcl

$(VIEWS)/readback/liberty.log: $(VIEWS_LIBERTY) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/readback/arcs_$(corner).txt) \
		$(VIEWS_WORK)/ports.txt flow/liberty_readback.tcl
	@rm -f $@.new
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		echo "$(TOP)_$$corner.lib" >> $@.new; \
		$(call liberty_readback,$(VIEWS)/$(TOP)_$$corner.lib,$$corner) >> $@.new 2>&1 \
			&& tail -1 $@.new | grep -q '^PASS ' || status=1; \
	done; \
	grep -h '\.lib$$\|^liberty: \|^PASS\|^FAIL' $@.new; \
	test $$status -eq 0
	@mv $@.new $@

# The fast model against the slow corner's own timing must be refused.
$(VIEWS)/readback/liberty_wrong_corner.log: $(VIEWS)/$(TOP)_ff_n40C_1v95.lib $(VIEWS)/readback/arcs_ss_100C_1v60.txt \
		$(VIEWS_WORK)/ports.txt flow/liberty_readback.tcl
	! $(call liberty_readback,$<,ss_100C_1v60) > $@.new 2>&1
	grep -q '^FAIL liberty read-back: arcs outside' $@.new
	@echo "liberty read-back: refuses the fast model against the slow corner's own timing"
	mv $@.new $@

# CLOCK REPORT

# The clock check's figures at the slow and fast corners, with each regional
# gate's instance and the clk_cfg exchange flops shown against clk_core.
$(VIEWS)/$(TOP)_clocks.rpt: $(VIEWS)/clock/clock_regions.rows $(VIEWS_WORK)/clock_gates.txt flow/clock_report.tcl
	CLOCK_ROWS_FILE=$< CLOCK_GATES_FILE=$(VIEWS_WORK)/clock_gates.txt CLOCK_REPORT=$@ CLOCK_LAYOUT="$(VIEWS_LAYOUT)" \
		CLOCK_CORNERS="ss_100C_1v60 ff_n40C_1v95" CLOCK_MODES="$(VIEWS_MODES)" tclsh flow/clock_report.tcl

# PIN MAP

# The pin map of the integration notes, from the routed DEF.
pin-map: $(VIEWS_DEF) flow/pin_map.py
	python3 flow/pin_map.py $(VIEWS_DEF) doc/pin_map.rst "$(VIEWS_LAYOUT)"
