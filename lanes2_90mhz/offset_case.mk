# CASES AT THE GRADE'S OFFSET BOUND

# At 90 MHz a strip takes 50.8 cycles, so the offset bound is 297 cycles. One case
# has camera A leading by it and one camera B, each with dx 15, first at dy -7 and
# then at dy +7, so that the worst pixel of each direction is timed. They are
# written from the grade's copy of the model at the grade's core period.
G90_OFFSET = $(G90)/offset
G90_OFFSET_CASES = $(G90_SRC)/tests/cases
G90_OFFSET_CYCLES = 297
G90_OFFSET_NAMES = offset_a_leads_$(G90_OFFSET_CYCLES) offset_b_leads_$(G90_OFFSET_CYCLES)

# 8 lines of 375 cycles and 16 cycles
G90_OFFSET_LIMIT = 3016

.PHONY: lanes2-90mhz-offset-cases lanes2-90mhz-offset-bench lanes2-offset-bench

lanes2-90mhz-offset-cases: $(G90_SRC)/applied
	grep -v 'applied shifts' $(G90_SRC)/offset_cases.log

# BENCH BUILDS

# The grade's copy, and the two-lane grade's copy for a comparison at 75 MHz. The
# cases expect the same output at both periods.
G90_OFFSET_LANES2 = $(shell python3 -c 'import json; design = json.load(open("$(LANES2_JSON)")); \
	print(" ".join(design["files"] + design["bench"]["files"]))')

$(G90_OFFSET)/grade/stamp: $(G90_SRC)/applied $(BENCH_MODELS) $(G90_JSON) tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_MODELS) $(G90_RTL) $(G90_BENCH) '-DPCS_CASE_DIR="$(G90_SRC)/tests/cases"',)
	touch $@

$(G90_OFFSET)/lanes2/stamp: $(LANES2_SRC)/applied $(BENCH_MODELS) $(LANES2_JSON) tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_MODELS) $(G90_OFFSET_LANES2) '-DPCS_CASE_DIR="$(LANES2_SRC)/tests/cases"',)
	touch $@

# RUNS

# A run passes when its last line is BENCH PASS, no line holds BENCH FAIL and no
# output line fell outside the offset bound, since the bench does not time those.
# $(1) bench build, $(2) clk_core period in ns
define offset_runs
	@failed=0; \
	for name in $(G90_OFFSET_NAMES); do \
		log=$(1)/$$name.log; \
		$(call sim_binary,$(BENCH_TOP),$(1)) +test=camera_offsets +cases=$$name +case_dir=$(G90_OFFSET_CASES) \
			+period_ns=$(2) > $$log 2>&1; \
		summary=$$(grep -m 1 "^case $$name: " $$log); \
		worst=$$(echo "$$summary" | sed -n 's/.*worst latency \([0-9]*\) cycles.*/\1/p'); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
				&& echo "$$summary" | grep -q ', 0 lines outside the offset bound$$'; then \
			echo "pass  $(2) ns  $$name: worst latency $$worst of $(G90_OFFSET_LIMIT) cycles, margin $$(($(G90_OFFSET_LIMIT) - worst))"; \
		else \
			echo "FAIL  $(2) ns  $$name: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$summary") ($$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
endef

lanes2-90mhz-offset-bench: $(G90_SRC)/applied $(G90_OFFSET)/grade/stamp
	$(call offset_runs,$(G90_OFFSET)/grade,$(G90_CLK_CORE_NS))

lanes2-offset-bench: $(G90_SRC)/applied $(G90_OFFSET)/lanes2/stamp
	$(call offset_runs,$(G90_OFFSET)/lanes2,$(BENCH_PERIOD_NS))
