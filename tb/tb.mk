# TOP-LEVEL TESTBENCH

BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_BUILD = build/tb
BENCH_PERIOD_NS = 13.333

include tools/sim.mk

.PHONY: bench bench-lanes2

# KIT MODELS
# Sign-off brings its own cell and macro models. For local runs the PDK's SRAM models
# are copied with VERBOSE cleared, because they print every access otherwise.
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref
BENCH_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
BENCH_MODELS = $(foreach sram,$(BENCH_SRAMS),$(BENCH_BUILD)/models/$(sram).v) \
	$(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

$(BENCH_BUILD)/models/%.v: $(KIT_VERILOG)/sky130_sram_macros/verilog/%.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# BUILDS
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_DESIGN) $(BENCH_FILES)

$(BENCH_BUILD)/lanes1/stamp: $(BENCH_SOURCES) design.json tb/tb.mk tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_SOURCES),)
	touch $@

# The bench never overrides a parameter of the design, because sign-off refuses a bench
# that does and must see the design at its own default. The two-lane build therefore
# compiles a copy of the top level whose LANES default is 2, and tells the bench through
# its own LANES parameter.
BENCH_TOP_RTL = rtl/siarnaq_pcs.sv
BENCH_LANES2_TOP = $(BENCH_BUILD)/lanes2_rtl/siarnaq_pcs.sv
BENCH_LANES2_SOURCES = $(BENCH_MODELS) $(patsubst $(BENCH_TOP_RTL),$(BENCH_LANES2_TOP),$(BENCH_DESIGN)) $(BENCH_FILES)

$(BENCH_LANES2_TOP): $(BENCH_TOP_RTL)
	mkdir -p $(dir $@)
	sed 's/^\( *parameter int LANES *= *\)1\b/\12/' $< > $@
	grep -q '^ *parameter int LANES *= *2\b' $@ || (echo "$<: no LANES default of 1 to change"; rm -f $@; exit 1)

$(BENCH_BUILD)/lanes2/stamp: $(BENCH_LANES2_SOURCES) design.json tb/tb.mk tools/sim.mk
	$(call sim_build,$(BENCH_TOP),$(@D),$(BENCH_LANES2_SOURCES),LANES=2)
	touch $@

# RUNS
# Every run passes when its last line is BENCH PASS and no line holds BENCH FAIL. The
# runs are the plusargs of the bench in design.json, at either lane count.
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

define bench_run_all
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(call sim_binary,$(BENCH_TOP),$(1)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(1)/$$name.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
			printf 'pass  %6.2f s  %s\n' $$seconds "$$name"; \
		else \
			printf 'FAIL  %6.2f s  %s: %s\n' $$seconds "$$name" "$$(grep -m 1 'BENCH FAIL' $(1)/$$name.log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done < <($(2)); \
	test $$failed -eq 0
endef

bench: SHELL = /bin/bash
bench: $(BENCH_BUILD)/lanes1/stamp
	$(call bench_run_all,$(BENCH_BUILD)/lanes1,$(BENCH_RUNS))

bench-lanes2: SHELL = /bin/bash
bench-lanes2: $(BENCH_BUILD)/lanes2/stamp
	$(call bench_run_all,$(BENCH_BUILD)/lanes2,$(BENCH_RUNS))
