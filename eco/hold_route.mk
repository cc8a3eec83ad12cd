# ROUTE OF AN ECO'S CHANGED NETS, EVERY OTHER NET HELD

HOLD_ROUTE_PLATFORM = $(FLOW_HOME)/platforms/sky130hd

# The changed nets are routed in a scratch session of their own, with every other
# net held as special wiring, and only their entries are taken into the patched
# DEF. Both DEFs must come from the layout tool's write_def, since the splice
# compares the held nets line by line. $(1) patched DEF, $(2) file of the nets to
# route (one name a line, as the DEF gives them), $(3) layer range (met1-met3),
# $(4) output folder, which gets scratch.def, spliced.def and the logs
define hold_route
	mkdir -p $(4)
	PLATFORM_DIR=$(HOLD_ROUTE_PLATFORM) ADDITIONAL_LEFS="$(SRAM_LEFS)" $(HOLD_ROUTE_TOOL) HOLD_ROUTE_DEF=$(1) HOLD_ROUTE_NETS=$(2) \
	HOLD_ROUTE_LAYERS=$(3) HOLD_ROUTE_OUTPUT=$(4)/scratch.def HOLD_ROUTE_REPORTS=$(4) \
	$(PNR_RUN) $(abspath eco/hold_route.tcl) > $(4)/hold_route.log 2>&1 || (tail -30 $(4)/hold_route.log; exit 1)
	python3 eco/splice_def.py $(1) $(4)/scratch.def $(2) $(4)/spliced.def > $(4)/splice.log 2>&1 || (cat $(4)/splice.log; exit 1)
endef

# Nets, components and GDS layers that differ between a base layout and its ECO.
# It fails if anything beyond the listed nets differs. $(1) base DEF, $(2) ECO
# DEF, $(3) base GDS, $(4) ECO GDS, $(5) file of the changed nets, $(6) report
define compare_layouts
	python3 eco/compare_layouts.py $(1) $(2) --lef $(HOLD_ROUTE_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
		--gds $(3) $(4) --layer-names $(HOLD_ROUTE_PLATFORM)/sky130hd.lyp --nets $(5) > $(6) 2>&1 || (cat $(6); exit 1)
endef
