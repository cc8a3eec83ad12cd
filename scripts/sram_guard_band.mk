# SRAM TIMING GUARD BAND

# The SRAM paths of the five final layouts, timed at the guard band's factors
# (floorplan notes, SRAM timing guard band) in the own checks' timer session, on
# each layout's own-check extraction. The extraction is read where the own checks
# left it and never made here, so a missing one fails the run. A negative slack is
# a figure of the report, not a failure.
SRAM_GUARD_BUILD ?= $(abspath build/sram_guard_band)
SRAM_GUARD_NAME ?= $(TOP)
SRAM_GUARD_DIR = $(SRAM_GUARD_BUILD)/$(SRAM_GUARD_NAME)
SRAM_GUARD_SETUP = derived 1.90 bound 2.00
SRAM_GUARD_HOLD = derived 0.65 bound 0.50

# The two sessions of a layout run side by side, with half the threads each.
SRAM_GUARD_THREADS ?= 2

.PHONY: sram-guard-band sram-guard-band-one sram-guard-setup sram-guard-hold sram-corner-ratios

sram-guard-band:
	@mkdir -p $(SRAM_GUARD_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory sram-guard-band-one || status=1; \
	$(MAKE) --no-print-directory sram-guard-band-one SRAM_GUARD_NAME=$(TOP)_peak_min OWN_BUILD=$(PEAK_MIN)/own_checks \
		OWN_DEF=$(PEAK_MIN_FINAL)/$(TOP).def || status=1; \
	$(LANES2_MAKE) sram-guard-band-one || status=1; \
	$(LANES2_MAKE) sram-guard-band-one SRAM_GUARD_NAME=$(LANES2_TOP)_id OWN_BUILD=$(LANES2_ID)/own_checks \
		OWN_DEF=$(abspath $(LANES2_ID_OWN_DEF)) || status=1; \
	$(G90_MAKE) sram-guard-band-one OWN_DEF=$(G90_FINAL)/$(G90_TOP).def || status=1; \
	test $$status -eq 0 || exit 1; \
	names="$(TOP) $(TOP)_peak_min $(LANES2_TOP) $(LANES2_TOP)_id $(G90_TOP)"; \
	cat $$(for name in $$names; do echo $(SRAM_GUARD_BUILD)/$$name/setup.tsv $(SRAM_GUARD_BUILD)/$$name/hold.tsv; done) \
		> $(SRAM_GUARD_BUILD)/guard_band.tsv; \
	grep -h '^sram guard band: .*: worst ' $$(for name in $$names; do echo $(SRAM_GUARD_BUILD)/$$name/setup.log \
		$(SRAM_GUARD_BUILD)/$$name/hold.log; done) > $(SRAM_GUARD_BUILD)/summary.txt; \
	cat $(SRAM_GUARD_BUILD)/summary.txt

# One layout in the settings of its configuration. Every input is looked for
# first, so that a missing one is named.
sram-guard-band-one:
	@for file in $(abspath $(OWN_DEF)) $(OWN_BUILD)/spef/ss_100C_1v60.spef $(OWN_BUILD)/spef/ff_n40C_1v95.spef \
		$(SRAM_LIBS) $(CONSTRAINTS)/func.sdc; do \
		test -s $$file || { echo "FAIL sram guard band: $(SRAM_GUARD_NAME) has no $$file"; exit 1; }; \
	done
	@rm -rf $(SRAM_GUARD_DIR) && mkdir -p $(SRAM_GUARD_DIR)
	@$(MAKE) --no-print-directory -j2 THREADS=$(SRAM_GUARD_THREADS) sram-guard-setup sram-guard-hold

# $(1) check, $(2) corner, $(3) rows of label and factor
define sram_guard_session
	@$(call own_timing,$(2),func) GUARD_NAME=$(SRAM_GUARD_NAME) GUARD_CHECK=$(1) GUARD_FACTORS="$(3)" \
		GUARD_REPORT=$(SRAM_GUARD_DIR)/$(1).tsv GUARD_PATHS=$(SRAM_GUARD_DIR)/$(1)_paths.rpt $(PNR_RUN) scripts/sram_guard_band.tcl > $(SRAM_GUARD_DIR)/$(1).log 2>&1; \
	status=$$?; grep -h '^sram guard band: \|^FAIL' $(SRAM_GUARD_DIR)/$(1).log; \
	rows=$$(awk -F'\t' 'NF == 11 && $$7 ~ /^-?[0-9]+\.[0-9]+$$/' $(SRAM_GUARD_DIR)/$(1).tsv 2> /dev/null | wc -l); \
	test $$status -eq 0 -a $$rows -eq $$(( 2 * ($(words $(3)) / 2 + 2) )) \
		|| { echo "FAIL sram guard band: $(SRAM_GUARD_NAME) $(1): $$rows rows with a slack in $(SRAM_GUARD_DIR)/$(1).tsv, see $(1).log"; exit 1; }
endef

sram-guard-setup:
	$(call sram_guard_session,setup,ss_100C_1v60,$(SRAM_GUARD_SETUP))

sram-guard-hold:
	$(call sram_guard_session,hold,ff_n40C_1v95,$(SRAM_GUARD_HOLD))

# The kit's corner figures that the factors are derived from.
sram-corner-ratios:
	@mkdir -p $(SRAM_GUARD_BUILD)
	@python3 scripts/sram_corner_ratios.py > $(SRAM_GUARD_BUILD)/corner_ratios.txt; \
	status=$$?; cat $(SRAM_GUARD_BUILD)/corner_ratios.txt; exit $$status
