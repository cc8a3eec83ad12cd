# RELEASE 1.3: THE TWO-LANE GRADE, A LAYOUT OF ITS OWN FROM SYNTHESIS

LANES2_TOP = siarnaq_pcs_lanes2
ONE_LANE_TOP = siarnaq_pcs
LANES2 = $(abspath build/lanes2)
LANES2_SRC = $(LANES2)/src
LANES2_JSON = lanes2/$(LANES2_TOP).json
LANES2_FLOW_BUILD = $(LANES2)/flow
LANES2_FINAL = $(LANES2_FLOW_BUILD)/final

.PHONY: lanes2-src lanes2-synth lanes2-place lanes2-final lanes2-equiv lanes2-check-floorplan lanes2-signoff \
	own-checks-lanes2

# THE GRADE'S COPY

# Release 1.2's patched copy (release 1.1's sources with the PEAK_MIN patch), the
# grade's own patches after it, then the top's and the bench's LANES defaults set
# to 2 and the top renamed, with the bench's instance, so that no view of the
# grade shares a name with the one-lane grade's. Each substitution must match
# exactly once, or the copy is not made.
LANES2_PATCHES = $(sort $(wildcard lanes2/*.patch))
LANES2_COPIED = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
substitute = python3 lanes2/substitute.py

$(LANES2_SRC)/applied: eco/peak_min.patch $(LANES2_PATCHES) $(LANES2_COPIED) lanes2/substitute.py lanes2/lanes2.mk
	rm -rf $(LANES2_SRC)
	mkdir -p $(LANES2_SRC)
	cp -r rtl tb model tests $(LANES2_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(LANES2_SRC) < eco/peak_min.patch
	$(foreach patch,$(LANES2_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(LANES2_SRC) < $(patch) &&) true
	mv $(LANES2_SRC)/rtl/$(ONE_LANE_TOP).sv $(LANES2_SRC)/rtl/$(LANES2_TOP).sv
	$(substitute) $(LANES2_SRC)/rtl/$(LANES2_TOP).sv '^module $(ONE_LANE_TOP) #\(' 'module $(LANES2_TOP) #('
	$(substitute) $(LANES2_SRC)/rtl/$(LANES2_TOP).sv '^(  parameter int LANES = )1$$' '\g<1>2'
	$(substitute) $(LANES2_SRC)/tb/tb_$(ONE_LANE_TOP).sv '^(  parameter int LANES = )1( .*)$$' '\g<1>2\2'
	$(substitute) $(LANES2_SRC)/tb/tb_$(ONE_LANE_TOP).sv '^  $(ONE_LANE_TOP) dut \($$' '  $(LANES2_TOP) dut ('
	touch $@

lanes2-src: $(LANES2_SRC)/applied

# LAYOUT

# The grade is built by this Makefile's own rules in a build folder of its own,
# with its top, design description and settings. The top's LANES default is the
# lane count, so synthesis gives it none. Its first global route overflowed by 8
# tracks at four macro and keep-out corners, which soft blockages of 60 um at
# every such corner cleared. From release 1.4 the grade carries spare islands on a
# 200 um grid, and its tie cells are padded. The islands moved enough cells for
# clk_core's skew to reach 0.62 ns, and a bound on the tree's skew brings it back
# under release 1.3's (run record lanes2_03). On release 1.7's RTL legalization
# moved three islands into corner blockages, so the grade removes the islands
# that it moved, as the 90 MHz grade does (run record signoff_14). Its clk_core
# insertion then came to 3.539 ns, over the 3.5 ns target, at flops behind small
# synthesis gates and in the regions whose gates the tree builder had fed late, so
# the grade's small synthesis gates take the largest size and drive their flops
# without an inverter pair where the flops' slew stays within 0.24 ns at the slow
# corner (about 140 ps at tt_025C_1v80, against the register clock pins' 150 ps
# limit), and the ECO stage resizes the clock cells of lanes2/clock_eco.txt (run
# record signoff_15).
LANES2_SETTINGS = TOP=$(LANES2_TOP) FLOW_BUILD=$(LANES2_FLOW_BUILD) DESIGN_JSON=$(LANES2_JSON) LANES=2 DESIGN_LANES= \
	OWN_BUILD=$(LANES2)/own_checks FLOW_CORNER_SIDE=60 FLOW_SPARE_PITCH=200 FLOW_TIE_PADDING=1 FLOW_CTS_MAX_SKEW=0.45 \
	FLOW_SPARE_PRUNE=1 FLOW_GATE_PAIRS=0.24 FLOW_CLOCK_ECO=$(abspath lanes2/clock_eco.txt)
LANES2_MAKE = $(MAKE) --no-print-directory $(LANES2_SETTINGS)

lanes2-synth: $(LANES2_SRC)/applied
	$(LANES2_MAKE) synth
	@echo "$(LANES2_TOP): $$($(call synthesis_figures,$(LANES2_FLOW_BUILD)/synth))"

lanes2-place: $(LANES2_SRC)/applied
	$(LANES2_MAKE) place

lanes2-final: $(LANES2_SRC)/applied
	$(LANES2_MAKE) final $(LANES2_FINAL)/power_sources.toml

lanes2-equiv: $(LANES2_SRC)/applied
	$(LANES2_MAKE) equiv

lanes2-check-floorplan: $(LANES2_SRC)/applied
	$(LANES2_MAKE) check-floorplan

# The grade alone, built and signed off with its own checks.
lanes2-signoff: lanes2-final
	$(MAKE) --no-print-directory signoff-lanes2

# The default power sources of the grade's configuration, for runs by hand.
.PHONY: lanes2-power-sources
lanes2-power-sources: lanes2-final
	cp $(LANES2_FINAL)/power_sources.toml signoff/power_sources_lanes2.toml

# PICTURES

# The routed grade at 4 um a pixel, and its placement with each unit's registers
# marked on a layer of their own (lane A and input A met5, lane B and input B
# met4, cross-power met3, peak, sequencer and transpose met2, blender and
# estimate output met1, histogram li1).
.PHONY: lanes2-pictures
lanes2-pictures: SRAM_LEFS = $(foreach sram,$(SRAMS),$(LANES2_FLOW_BUILD)/lef/$(sram).lef)
lanes2-pictures: $(LANES2_FINAL)/$(LANES2_TOP).def $(LANES2_FLOW_BUILD)/placed.def flow/picture.tcl lanes2/units_picture.tcl
	$(call draw_layout,$(LANES2_FINAL)/$(LANES2_TOP).def,$(LANES2)/routed.png,4.0)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ADDITIONAL_LEFS="$(SRAM_LEFS)" PICTURE_DEF=$(LANES2_FLOW_BUILD)/placed.def \
		PICTURE_PNG=$(LANES2)/units.png PICTURE_RESOLUTION=2.0 PICTURE_MARK_UM=10 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit lanes2/units_picture.tcl > $(LANES2)/units.log 2>&1
	cp $(LANES2)/routed.png doc/lanes2_layout.png
	cp $(LANES2)/units.png doc/lanes2_units.png

# RELEASE 1.4: THE ID ECO

# The ECO's layout stages, run in the grade's settings.
include eco/lanes2_id_layout.mk

.PHONY: lanes2-id-final lanes2-id-compare
lanes2-id-final: lanes2-final
	$(LANES2_MAKE) lanes2-id-layout

# Every net, cell and GDS layer of the ECO layout that differs from the base's. It
# fails on any difference beyond the nets that the ECO changed.
lanes2-id-compare: lanes2-id-final
	$(LANES2_MAKE) $(abspath build/lanes2_id)/compare.txt
	cat $(abspath build/lanes2_id)/compare.txt

# The own checks and hand-off views of the grade.
include lanes2/checks.mk lanes2/views.mk
