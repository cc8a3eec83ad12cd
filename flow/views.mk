# HAND-OFF VIEWS

VIEWS = $(abspath build/views)
VIEWS_DEF ?= $(FINAL)/$(TOP).def
VIEWS_GDS ?= $(FINAL)/$(TOP).gds
VIEWS_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
views_libs = $(OWN_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_SDC = $(VIEWS)/sdc/func.sdc $(VIEWS)/sdc/shift.sdc
VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v \
	$(VIEWS_LIBERTY) $(VIEWS_SDC)

.PHONY: views

# The parasitics and the clock report come from the own checks' rules, moved into
# the views' folder. A miss in the clock check fails the target after the other
# views are written.
views: $(VIEWS_DEF) $(VIEWS_GDS)
	$(MAKE) --no-print-directory OWN_BUILD=$(VIEWS) OWN_DEF=$(VIEWS_DEF) $(VIEWS_SPEFS)
	$(MAKE) --no-print-directory $(VIEWS_FILES) $(VIEWS)/readback/lef.log $(VIEWS)/readback/liberty.log
	$(MAKE) --no-print-directory OWN_BUILD=$(VIEWS) OWN_DEF=$(VIEWS_DEF) check-clock-regions

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# ABSTRACT AND NETLISTS

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v &: $(VIEWS_DEF) $(VIEWS_LEFS) flow/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_ABSTRACT_OPTIONS="$(VIEWS_ABSTRACT_OPTIONS)" \
		VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_NETLIST=$(VIEWS)/$(TOP).v \
		VIEWS_PG_NETLIST=$(VIEWS)/$(TOP).pg.v $(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
		|| (tail -5 $(VIEWS)/logs/abstract.log; exit 1)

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
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/spef/%.spef $(VIEWS)/timing/func.sdc $(VIEWS_DEF) $(VIEWS_LEFS) $(SRAM_LIBS) flow/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_libs,$*)" VIEWS_DEF=$(VIEWS_DEF) \
		VIEWS_SDC=$(VIEWS)/timing/func.sdc VIEWS_SPEF=$< VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$@ \
		$(PNR_RUN) flow/views.tcl > $(VIEWS)/logs/timing_$*.log 2>&1 \
		|| (grep -h '^FAIL' $(VIEWS)/logs/timing_$*.log || tail -5 $(VIEWS)/logs/timing_$*.log; exit 1)

# READ-BACK

# OpenROAD reads the abstract beside the routed DEF, and OpenSTA reads each model.
$(VIEWS)/readback/lef.log: $(VIEWS)/$(TOP).lef $(VIEWS_DEF) flow/lef_readback.tcl
	mkdir -p $(dir $@)
	READBACK_LEFS="$(VIEWS_LEFS)" READBACK_DEF=$(VIEWS_DEF) READBACK_LEF=$< \
		READBACK_PORTS=$(VIEWS)/readback/ports.txt \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/lef_readback.tcl > $@.new 2>&1; \
		status=$$?; grep -h '^\(def\|lef\|PASS\|FAIL\)' $@.new; test $$status -eq 0 && grep -q '^PASS ' $@.new
	mv $@.new $@

$(VIEWS)/readback/liberty.log: $(VIEWS_LIBERTY) $(VIEWS)/readback/lef.log flow/liberty_readback.tcl
	@rm -f $@.new
	@status=0; \
	for lib in $(VIEWS_LIBERTY); do \
		echo "$$(basename $$lib)" >> $@.new; \
		READBACK_LIBERTY=$$lib READBACK_CELL=$(TOP) READBACK_PORTS=$(VIEWS)/readback/ports.txt \
			sta -no_splash -exit flow/liberty_readback.tcl >> $@.new 2>&1 && tail -1 $@.new | grep -q '^PASS ' || status=1; \
	done; \
	grep -h '\.lib$$\|^liberty: \(arc \|[0-9]\)\|^PASS\|^FAIL' $@.new; \
	test $$status -eq 0
	@mv $@.new $@
