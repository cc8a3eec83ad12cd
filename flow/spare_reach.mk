# SPARE REACH

# The reach of the spare islands on each finished layout that holds them, by the
# spare script's measure. The two-lane grade's ID ECO uses the grade's islands, so
# its figure is the grade's. The measure reads the placed DEFs too, which the
# layouts' own rules do not export.
spare_reach = REACH_LEFS="$(CELL_LEFS) $(foreach sram,$(SRAMS),$(2)/lef/$(sram).lef)" REACH_DEF=$(1) REACH_PLACED_DEF=$(2)/placed.def \
	REACH_FLOW_CONFIG=flow/config.mk $(PNR_RUN) flow/spare_reach.tcl

.PHONY: spare-reach
spare-reach: lanes2-place lanes2-final lanes2-90mhz-place lanes2-90mhz-final
	@mkdir -p build/spare_reach
	@for grade in lanes2 lanes2_90mhz; do \
		case $$grade in \
			lanes2) def=$(LANES2_FLOW_BUILD)/final/siarnaq_pcs_lanes2.def; flow=$(LANES2_FLOW_BUILD) ;; \
			lanes2_90mhz) def=$(G90_FLOW_BUILD)/final/siarnaq_pcs_lanes2_90mhz.def; flow=$(G90_FLOW_BUILD) ;; \
		esac; \
		test -f $$def || { echo "FAIL spare reach: no layout $$def"; exit 1; }; \
		$(call spare_reach,$$def,$$flow) > build/spare_reach/$$grade.log 2>&1 \
			|| { echo "FAIL spare reach: $$grade, see build/spare_reach/$$grade.log"; exit 1; }; \
		grep -q '^spare reach: every row point' build/spare_reach/$$grade.log \
			|| { echo "FAIL spare reach: no reach in build/spare_reach/$$grade.log"; exit 1; }; \
		echo "$$grade: $$(grep '^spare reach' build/spare_reach/$$grade.log | tr '\n' ' ')"; \
	done
