# THE GRADE'S VIEWS

# The grade's views are written and read back by the views rules of release 1.1,
# run in the grade's build settings. From release 1.4 they come from the ID ECO's
# layout, the grade's hand-off.
LANES2_VIEWS = $(LANES2)/views
LANES2_VIEWS_DEF ?= $(abspath build/lanes2_id)/final/$(LANES2_TOP).def
LANES2_VIEWS_GDS ?= $(abspath build/lanes2_id)/final/$(LANES2_TOP).gds
LANES2_LAYOUT = the two-lane ECO layout of commit $(shell git rev-parse --short HEAD) (release 1.7)
LANES2_VIEWS_MAKE = $(LANES2_MAKE) VIEWS=$(LANES2_VIEWS) VIEWS_DEF=$(abspath $(LANES2_VIEWS_DEF)) \
	VIEWS_GDS=$(abspath $(LANES2_VIEWS_GDS)) VIEWS_LAYOUT="$(LANES2_LAYOUT)"
LANES2_NAMED_VIEWS = $(foreach view,.lef .gds .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib),\
	$(LANES2_VIEWS)/$(LANES2_TOP)$(view))

.PHONY: views-lanes2 views-names pin-map-lanes2

# make views writes every grade's views. The grade's own call names its folder on
# the command line, which keeps it from starting itself again.
ifneq ($(origin VIEWS),command line)
views: views-lanes2
endif

# The pin map and the names are checked even when a read-back or the clock check
# of the grade fails, and the target fails at the end.
views-lanes2: $(LANES2_SRC)/applied
	@status=0; \
	$(LANES2_VIEWS_MAKE) views OWN_EXCHANGE_FLOPS="$(call lanes2_exchange_flops,$(LANES2_VIEWS_DEF))" || status=1; \
	$(MAKE) --no-print-directory $(LANES2_VIEWS)/readback/pin_map.log || status=1; \
	$(MAKE) --no-print-directory views-names || status=1; \
	exit $$status

# PIN MAP

# The grade has an outline and pins of its own, so its pin map is a document of its
# own, which the views must match apart from the line that names the layout.
pin-map-lanes2: $(LANES2_SRC)/applied
	$(LANES2_MAKE) $(abspath $(LANES2_VIEWS_DEF))
	python3 flow/pin_map.py $(LANES2_VIEWS_DEF) doc/pin_map_lanes2.rst "$(LANES2_LAYOUT)" pin-map-lanes2

# The views' pin map, and its comparison with the committed one. $(1) views
# folder, $(2) DEF, $(3) committed pin map, $(4) layout, $(5) make target that
# writes the committed map, $(6) grade
define grade_pin_map
$(1)/pin_map.rst: $(2) flow/pin_map.py
	mkdir -p $$(dir $$@)
	python3 flow/pin_map.py $$< $$@ "$(4)" $(5)

$(1)/readback/pin_map.log: $(1)/pin_map.rst $(3)
	mkdir -p $$(dir $$@)
	diff -I 'layout of commit ' $(3) $$< > $$@.new; \
		status=$$$$?; head -20 $$@.new; \
		if [ $$$$status -eq 0 ]; then echo "PASS pin map: the $(6) views have every pin where $(3) has it"; \
		else echo "FAIL pin map: $$$$(grep -c '^[<>]' $$@.new) lines differ from the $(6) pin map"; exit 1; fi
	mv $$@.new $$@
endef
$(eval $(call grade_pin_map,$(LANES2_VIEWS),$(LANES2_VIEWS_DEF),doc/pin_map_lanes2.rst,$(LANES2_LAYOUT),pin-map-lanes2,two-lane))

# NAMES

# No view of the grade may share its cell name with the one-lane grade's, or a
# library that holds both would take one for the other without an error. The
# one-lane views are written first where they are missing. A copy of the grade's
# abstract with the one-lane macro name must be refused.
ONE_LANE_NAMED_VIEWS = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS_LIBERTY)
NAMES_READBACK = $(LANES2_VIEWS)/readback
names_readback = klayout -zz -rd grade="two-lane grade" -rd grade_views="$(1)" -rd other="one-lane grade" \
	-rd other_views="$(ONE_LANE_NAMED_VIEWS)" -r flow/names_readback.py

views-names: flow/names_readback.py
	@$(MAKE) --no-print-directory OWN_BUILD=$(VIEWS) OWN_DEF=$(VIEWS_DEF) $(VIEWS_SPEFS)
	@$(MAKE) --no-print-directory $(ONE_LANE_NAMED_VIEWS)
	@mkdir -p $(NAMES_READBACK) $(LANES2_VIEWS)/work
	@$(call names_readback,$(LANES2_NAMED_VIEWS)) > $(NAMES_READBACK)/names.log 2>&1; \
	status=$$?; grep -h '^\(PASS\|FAIL\|names: \)' $(NAMES_READBACK)/names.log | grep -v '^names: [a-z-]* grade, '; \
	test $$status -eq 0 && grep -q '^PASS names' $(NAMES_READBACK)/names.log
	@sed 's/^\(MACRO\|END\) $(LANES2_TOP)$$/\1 $(TOP)/' $(LANES2_VIEWS)/$(LANES2_TOP).lef > $(LANES2_VIEWS)/work/renamed.lef
	@test "$$(grep -c '^\(MACRO\|END\) $(TOP)$$' $(LANES2_VIEWS)/work/renamed.lef)" = 2
	@! $(call names_readback,$(filter-out %.lef,$(LANES2_NAMED_VIEWS)) $(LANES2_VIEWS)/work/renamed.lef) \
		> $(NAMES_READBACK)/names_equal.log 2>&1
	@grep -q "^names: the two-lane grade's LEF macro $(TOP) (renamed.lef) is also the one-lane grade's" \
		$(NAMES_READBACK)/names_equal.log
	@echo "names: refuses a copy of the two-lane abstract whose macro is named $(TOP)"
