# OWN CHECKS

OWN_BUILD ?= $(abspath build/own_checks)
OWN_DEF ?= $(FLOW_BUILD)/final/$(TOP).def
OWN_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
OWN_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OWN_MODES = func shift
OWN_CHECKS = check-scan-shift check-reset-outputs check-gated-share check-clock-regions check-clock-slew \
	check-idle-power check-final-floorplan check-final-equivalence

# Sources of the design that the layout was built from. Another layout, such as
# an ECO built from a patched copy, names its own.
OWN_RTL_FILES ?= $(RTL_FILES)
OWN_FILE_LIST ?= $(FLOW_BUILD)/synth/files.f
OWN_BENCH_FILES ?= $(BENCH_FILES)
OWN_BENCH_CASES ?= tests/cases
OWN_FAULT_RTL ?= $(filter %/pcs_regs.sv,$(OWN_RTL_FILES))

# clk_cfg flops, by instance name pattern, that the clock check must find among
# the exchange flops
OWN_EXCHANGE_FLOPS ?=

include tools/own_checks.mk

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even when an earlier one fails, so one run reports them all.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# A check passes on its exit status and a PASS line, with no FAIL line in its log.
# $(1) log, $(2) check
own_verdict = grep -h -E '^(PASS|FAIL) ' $(1) || echo "FAIL $(2): no verdict in $(1)"; \
	test $$status -eq 0 && grep -q '^PASS ' $(1) && ! grep -q '^FAIL ' $(1)

own_layout = OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(abspath $(OWN_DEF))

# The layout's name and date, rewritten only when they change, so that naming
# another DEF rebuilds what was made from the last one, even an older file.
OWN_LAYOUT = $(OWN_BUILD)/layout.txt

$(OWN_LAYOUT): FORCE
	@mkdir -p $(dir $@)
	@ls -l --time-style=full-iso $(abspath $(OWN_DEF)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# SPARE STATE

# Spares are known by their name alone. Every check that walks flops must refuse a
# copy with an ordinary scan flop in a spare flop's state: each input on the net of
# a tie cell of its own, and its output open.
OWN_TIED_FLOP = $(OWN_BUILD)/spares/tied_flop.def

$(OWN_TIED_FLOP): $(OWN_DEF) $(OWN_LAYOUT) scripts/spare_copies.py
	mkdir -p $(dir $@)
	python3 scripts/spare_copies.py $(abspath $(OWN_DEF)) $@ tied-flop

# NETLIST

# The testbench sets the top's LANES, which the netlist no longer has, so the copy
# that the benches read declares it again.
$(OWN_BUILD)/netlist/$(TOP).v: $(OWN_DEF) $(OWN_LAYOUT) $(OWN_LEFS) scripts/netlist.tcl
	mkdir -p $(dir $@)
	$(own_layout) OWN_NETLIST=$@.written $(PNR_RUN) scripts/netlist.tcl > $(dir $@)netlist.log 2>&1
	sed '1,/^module $(TOP) (/s/^module $(TOP) (/module $(TOP) #(parameter int LANES = $(LANES)) (/' $@.written > $@
	grep -q 'parameter int LANES' $@

# The benches below instantiate the one-lane top by name, so each check compiles a
# copy that names the top of the layout.
$(OWN_BUILD)/benches/%.sv: scripts/%.sv
	mkdir -p $(dir $@)
	sed 's/^  siarnaq_pcs dut (/  $(TOP) dut (/' $< > $@
	test "$$(grep -c '^  $(TOP) dut (' $@)" = 1

# SCAN SHIFT

# The chains are traced on the layout, and a pattern is then shifted through each
# on the netlist. Both must refuse a copy whose first scan data pin is cut.
SCAN_BUILD = $(OWN_BUILD)/scan
SCAN_MODELS = $(BENCH_MODELS) $(OWN_BUILD)/benches/scan_shift_bench.sv
scan_lengths = $$(awk '{printf "+length%d=%d +invert%d=%d ", $$1, $$3, $$1, $$4}' $(SCAN_BUILD)/chains.txt)

check-scan-shift: SIM_THREADS = $(THREADS)
check-scan-shift: $(OWN_BUILD)/netlist/$(TOP).v $(SCAN_MODELS) scripts/scan_chains.tcl $(OWN_TIED_FLOP)
	@mkdir -p $(SCAN_BUILD)
	@$(own_layout) SCAN_CHAINS_FILE=$(SCAN_BUILD)/chains.txt $(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_BUILD)/chains.log 2>&1; \
	status=$$?; grep -h '^scan chains:' $(SCAN_BUILD)/chains.log | head -20; $(call own_verdict,$(SCAN_BUILD)/chains.log,scan chains)
	@$(call sim_build,scan_shift_bench,$(SCAN_BUILD)/good,$(SCAN_MODELS) $<,)
	@$(call sim_binary,scan_shift_bench,$(SCAN_BUILD)/good) $(scan_lengths) > $(SCAN_BUILD)/shift.log 2>&1; \
	status=$$?; grep -h '^scan shift' $(SCAN_BUILD)/shift.log | grep -v ' bits out after '; $(call own_verdict,$(SCAN_BUILD)/shift.log,scan shift)
	@sed '0,/ SCD )/s/( [^ ]* SCD )//' $(abspath $(OWN_DEF)) > $(SCAN_BUILD)/cut.def
	@! OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(SCAN_BUILD)/cut.def SCAN_CHAINS_FILE=$(SCAN_BUILD)/cut_chains.txt \
		$(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_BUILD)/cut_chains.log 2>&1
	@grep -q '^FAIL scan chains' $(SCAN_BUILD)/cut_chains.log
	@sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $< > $(SCAN_BUILD)/cut.v
	@$(call sim_build,scan_shift_bench,$(SCAN_BUILD)/cut,$(SCAN_MODELS) $(SCAN_BUILD)/cut.v,)
	@! $(call sim_binary,scan_shift_bench,$(SCAN_BUILD)/cut) $(scan_lengths) > $(SCAN_BUILD)/cut_shift.log 2>&1
	@grep -q '^FAIL scan shift' $(SCAN_BUILD)/cut_shift.log
	@echo "scan chains and shift: both refuse a copy with the first scan data pin cut"
	@! OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(OWN_TIED_FLOP) SCAN_CHAINS_FILE=$(SCAN_BUILD)/tied_flop_chains.txt \
		$(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_BUILD)/tied_flop.log 2>&1
	@grep -q '^FAIL scan chains' $(SCAN_BUILD)/tied_flop.log
	@grep -q '^scan chains: 1 of [0-9]* scan flops are on no chain' $(SCAN_BUILD)/tied_flop.log
	@echo "scan chains: refuses a copy with an ordinary flop tied off like a spare and on no chain"

# RESET OUTPUTS

# Four-state runs of the RTL and the netlist, and of an RTL copy whose write
# response valid has lost its reset, which must be caught. The copy is made from
# the register bank of the RTL list and takes its place there.
RESET_BUILD = $(OWN_BUILD)/reset
RESET_MODELS = $(BENCH_MODELS) $(OWN_BUILD)/benches/reset_outputs_bench.sv

check-reset-outputs: $(OWN_BUILD)/netlist/$(TOP).v $(RESET_MODELS) $(OWN_RTL_FILES) $(OWN_FAULT_RTL)
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(abspath $(OWN_RTL_FILES) $(RESET_MODELS)) > $(RESET_BUILD)/rtl.f
	@printf '%s\n' $(abspath $< $(RESET_MODELS)) > $(RESET_BUILD)/netlist.f
	@test -n "$(OWN_FAULT_RTL)" && grep -qx '$(abspath $(OWN_FAULT_RTL))' $(RESET_BUILD)/rtl.f \
		|| { echo "FAIL reset outputs: the damaged source '$(OWN_FAULT_RTL)' is not in the RTL list"; exit 1; }
	@sed "0,/s_axil_bvalid <= 1'b0;/s//s_axil_bvalid <= s_axil_bvalid;/" $(OWN_FAULT_RTL) > $(RESET_BUILD)/pcs_regs.sv
	@! cmp -s $(OWN_FAULT_RTL) $(RESET_BUILD)/pcs_regs.sv \
		|| { echo "FAIL reset outputs: no reset of s_axil_bvalid in $(OWN_FAULT_RTL) to take away"; exit 1; }
	@sed 's|^$(abspath $(OWN_FAULT_RTL))$$|$(RESET_BUILD)/pcs_regs.sv|' $(RESET_BUILD)/rtl.f > $(RESET_BUILD)/lost_reset.f
	@result=0; \
	for design in rtl netlist; do \
		log=$(RESET_BUILD)/$$design.log; \
		$(call four_state_run,reset_outputs_bench,$(RESET_BUILD)/$$design.f,$$log); \
		status=$$?; sed -i "s/^\(PASS\|FAIL\) reset outputs/\1 reset outputs ($$design)/" $$log; \
		grep -h '^reset outputs' $$log; $(call own_verdict,$$log,reset outputs ($$design)) || result=1; \
	done; \
	$(call four_state_run,reset_outputs_bench,$(RESET_BUILD)/lost_reset.f,$(RESET_BUILD)/lost_reset.log); \
	if [ $$? -ne 0 ] && grep -q '^reset outputs: s_axil_bvalid unknown' $(RESET_BUILD)/lost_reset.log; then \
		echo "reset outputs: refuses an RTL copy whose s_axil_bvalid has no reset"; \
	else \
		echo "FAIL reset outputs: an RTL copy whose s_axil_bvalid has no reset was not refused"; result=1; \
	fi; \
	exit $$result

# GATED SHARE

# The check must refuse a copy in which the lane, cross-power and histogram gates
# are renamed out of their wrappers, so that their regions count as ungated. Lane
# B's gate sits in a generate block and exists only in the two-lane grade.
GATED_BUILD = $(OWN_BUILD)/gated

check-gated-share: $(OWN_DEF) scripts/gated_share.tcl scripts/clock_sinks.tcl $(OWN_TIED_FLOP)
	@mkdir -p $(GATED_BUILD)
	@$(own_layout) $(PNR_RUN) scripts/gated_share.tcl > $(GATED_BUILD)/share.log 2>&1; \
	status=$$?; grep -h -v '^\[\|^read \|^generated-by\|^\(PASS\|FAIL\) ' $(GATED_BUILD)/share.log; $(call own_verdict,$(GATED_BUILD)/share.log,gated share)
	@sed 's/\b\(g_gate_lane_b\.\)\?u_gate_\(lane_a\|lane_b\|cross_power\|histogram\)\.u_cell\b/ungated_\2/g' \
		$(abspath $(OWN_DEF)) > $(GATED_BUILD)/renamed.def
	@! OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(GATED_BUILD)/renamed.def $(PNR_RUN) scripts/gated_share.tcl > $(GATED_BUILD)/renamed.log 2>&1
	@grep -q '^FAIL gated share' $(GATED_BUILD)/renamed.log
	@lanes="lane A"; grep -q -m 1 ' ungated_lane_b ' $(GATED_BUILD)/renamed.def && lanes="lane A, lane B"; \
	echo "gated share: refuses a copy with the $$lanes, cross-power and histogram gates renamed"
	@! OWN_LEFS="$(OWN_LEFS)" OWN_DEF=$(OWN_TIED_FLOP) $(PNR_RUN) scripts/gated_share.tcl > $(GATED_BUILD)/tied_flop.log 2>&1
	@grep -q '^FAIL gated share: .*, 1 clock pins reach no clock port' $(GATED_BUILD)/tied_flop.log
	@echo "gated share: refuses a copy with an ordinary flop tied off like a spare, its clock pin on a tie net"

# CLOCK TIMING

# Each corner and mode is timed in a session of its own, on parasitics extracted
# from the final layout with the kit's rules for the corner. OWN_PARASITICS =
# placement times a placed database on estimates instead.
OWN_PARASITICS ?= extracted
OWN_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
OWN_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
OWN_RC_ss_100C_1v60 = max
OWN_RC_tt_025C_1v80 = nom
OWN_RC_ff_n40C_1v95 = min
CLOCK_BUILD = $(OWN_BUILD)/clock
OWN_SPEFS = $(if $(filter placement,$(OWN_PARASITICS)),,$(foreach corner,$(OWN_CORNERS),$(OWN_BUILD)/spef/$(corner).spef))

# OpenROAD extracts, because the layout tool's extraction of the final DEF gave
# clk_core 0.09 ns more skew than sign-off's parasitics, where OpenROAD's matched them.
$(OWN_BUILD)/spef/%.spef: $(OWN_DEF) $(OWN_LAYOUT) $(OWN_LEFS) scripts/extract.tcl
	mkdir -p $(dir $@)
	$(own_layout) OWN_CORNER=$* OWN_RC_RULES=$(OWN_RC_RULES).$(OWN_RC_$*).calibre OWN_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit scripts/extract.tcl > $(OWN_BUILD)/spef/$*.log 2>&1

# $(1) corner, $(2) mode
own_timing = $(own_layout) OWN_CORNER=$(1) OWN_MODE=$(2) OWN_SDC=$(CONSTRAINTS)/$(2).sdc \
	OWN_LIBS="$(OWN_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" \
	OWN_PARASITICS=$(if $(filter placement,$(OWN_PARASITICS)),placement,$(OWN_BUILD)/spef/$(1).spef) \
	OWN_RC_SETUP=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# $(1) script, $(2) check, $(3) report
define clock_sessions
	@mkdir -p $(CLOCK_BUILD)
	@rm -f $(CLOCK_BUILD)/$(1).rows
	@status=0; \
	for corner in $(OWN_CORNERS); do \
		for mode in $(OWN_MODES); do \
			log=$(CLOCK_BUILD)/$(1)_$${corner}_$$mode.log; \
			$(call own_timing,$$corner,$$mode) CLOCK_ROWS_FILE=$(CLOCK_BUILD)/$(1).rows OWN_EXCHANGE_FLOPS="$(OWN_EXCHANGE_FLOPS)" \
				$(PNR_RUN) scripts/$(1).tcl > $$log 2>&1 || { status=1; grep -h '^FAIL' $$log || tail -3 $$log; }; \
		done; \
	done; \
	grep -h '^$(2): ' $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(CLOCK_BUILD)/$(1)_$(corner)_$(mode).log)) | sort -u; \
	OWN_CHECK="$(2)" OWN_CORNERS="$(OWN_CORNERS)" OWN_MODES="$(OWN_MODES)" OWN_REPORT=$(3) \
		CLOCK_ROWS_FILE=$(CLOCK_BUILD)/$(1).rows tclsh scripts/clock_verdict.tcl > $(CLOCK_BUILD)/$(1).log 2>&1; \
	verdict=$$?; grep -h '^$(2): \|^\(PASS\|FAIL\) ' $(CLOCK_BUILD)/$(1).log; \
	test $$status -eq 0 -a $$verdict -eq 0
endef

# The copy with a flop tied off like a spare is timed in one session on placement
# estimates, since the extracted parasitics belong to the layout itself. Where the
# layout holds spares, a copy with them renamed is timed on those parasitics.
check-clock-regions: $(OWN_DEF) $(OWN_SPEFS) $(SRAM_LIBS) scripts/clock_regions.tcl scripts/clock_sinks.tcl \
		scripts/timing_setup.tcl scripts/clock_verdict.tcl $(OWN_TIED_FLOP)
	$(call clock_sessions,clock_regions,clock regions,$(CLOCK_BUILD)/clock_regions.rpt)
	@rm -f $(CLOCK_BUILD)/tied_flop.rows
	@! $(call own_timing,ss_100C_1v60,func) OWN_DEF=$(OWN_TIED_FLOP) OWN_PARASITICS=placement \
		CLOCK_ROWS_FILE=$(CLOCK_BUILD)/tied_flop.rows $(PNR_RUN) scripts/clock_regions.tcl > $(CLOCK_BUILD)/tied_flop.log 2>&1
	@grep -q '^FAIL clock regions (ss_100C_1v60, func): 1 clock pins reach no port' $(CLOCK_BUILD)/tied_flop.log
	@echo "clock regions: refuses a copy with an ordinary flop tied off like a spare, its clock pin on a tie net"
	@if [ -n "$(OWN_SPEFS)" ] && grep -q -m 1 '^    - spare_' $(abspath $(OWN_DEF)); then \
		sed 's/\bspare_/unspared_/g' $(abspath $(OWN_DEF)) > $(CLOCK_BUILD)/unspared.def && \
		! $(call own_timing,ss_100C_1v60,func) OWN_DEF=$(CLOCK_BUILD)/unspared.def CLOCK_ROWS_FILE=$(CLOCK_BUILD)/unspared.rows \
			$(PNR_RUN) scripts/clock_regions.tcl > $(CLOCK_BUILD)/unspared.log 2>&1 && \
		grep -q '^FAIL parasitics: .* leaves [0-9]* drivers unannotated' $(CLOCK_BUILD)/unspared.log && \
		echo "clock regions: refuses a copy with the spares renamed, whose open outputs leave too many drivers unannotated"; \
	fi

# Every clock-tree pin is held to the constraints' clock-path limit at every corner
# and mode. The same layout with the limit cut to 0.10 ns must fail.
check-clock-slew: $(OWN_DEF) $(OWN_SPEFS) $(SRAM_LIBS) scripts/clock_slew.tcl scripts/timing_setup.tcl \
		scripts/clock_verdict.tcl
	$(call clock_sessions,clock_slew,clock slew,$(CLOCK_BUILD)/clock_slew.rpt)
	@sed 's/\(set_max_transition -clock_path\) [0-9][0-9.]*/\1 0.10/' $(CONSTRAINTS)/func.sdc > $(CLOCK_BUILD)/tight.sdc
	@grep -q 'set_max_transition -clock_path 0.10 ' $(CLOCK_BUILD)/tight.sdc
	@rm -f $(CLOCK_BUILD)/tight.rows
	@$(call own_timing,ss_100C_1v60,func) OWN_SDC=$(CLOCK_BUILD)/tight.sdc CLOCK_ROWS_FILE=$(CLOCK_BUILD)/tight.rows \
		$(PNR_RUN) scripts/clock_slew.tcl > $(CLOCK_BUILD)/tight.log 2>&1
	@! OWN_CHECK="clock slew" OWN_CORNERS=ss_100C_1v60 OWN_MODES=func OWN_REPORT=$(CLOCK_BUILD)/tight.rpt \
		CLOCK_ROWS_FILE=$(CLOCK_BUILD)/tight.rows tclsh scripts/clock_verdict.tcl > $(CLOCK_BUILD)/tight_verdict.log 2>&1
	@grep -q '^FAIL clock slew: .*limits clk_core=0.10,' $(CLOCK_BUILD)/tight_verdict.log
	@echo "clock slew: refuses the layout under a clock-path limit of 0.10 ns"

# IDLE POWER

# The top-level testbench runs the workload and the idle run on the netlist, and
# each run's activity is weighed in functional mode at the slow corner, where the
# statement of work sets the target, and at the typical corner for reference.
POWER_BUILD = $(OWN_BUILD)/power
POWER_SOURCES = $(BENCH_MODELS) $(OWN_BUILD)/netlist/$(TOP).v $(OWN_BENCH_FILES) scripts/activity_bench.sv
POWER_JUDGED = ss_100C_1v60
POWER_REPORTED = tt_025C_1v80

$(POWER_BUILD)/bench/stamp: $(POWER_SOURCES) tools/own_checks.mk tools/sim.mk
	mkdir -p $(POWER_BUILD)
	printf '%s\n' $(abspath $(POWER_SOURCES)) > $(POWER_BUILD)/files.f
	$(call activity_build,activity_bench,$(@D),$(POWER_BUILD)/files.f,LANES=$(LANES))
	touch $@

# The activity takes minutes to write, so it is kept once made.
.SECONDARY: $(POWER_BUILD)/workload.saif $(POWER_BUILD)/idle_power.saif

# The run must pass, or its activity is not the workload's.
$(POWER_BUILD)/%.saif: $(POWER_BUILD)/bench/stamp
	$(call sim_binary,activity_bench,$(POWER_BUILD)/bench) +test=$* +activity=$@ +period_ns=$(BENCH_PERIOD_NS) \
		+case_dir=$(OWN_BENCH_CASES) > $(POWER_BUILD)/$*.log 2>&1
	test "$$(grep -v '^- ' $(POWER_BUILD)/$*.log | tail -n 1)" = "BENCH PASS" || (grep -m 5 'BENCH FAIL' $(POWER_BUILD)/$*.log; exit 1)

# One folder of figures for each corner. $(1) corner
define power_at_corner
$(POWER_BUILD)/$(1)/%.power: $(POWER_BUILD)/%.saif $(OWN_SPEFS) $(SRAM_LIBS) scripts/power.tcl scripts/timing_setup.tcl
	mkdir -p $$(@D)
	$$(call own_timing,$(1),func) OWN_RUN=$$* OWN_SAIF=$$< OWN_SAIF_SCOPE=activity_bench/bench/dut \
		OWN_POWER_FILE=$$@ $$(PNR_RUN) scripts/power.tcl > $$(@D)/$$*_power.log 2>&1 \
		|| (grep -h '^FAIL' $$(@D)/$$*_power.log || tail -3 $$(@D)/$$*_power.log; exit 1)
endef
$(foreach corner,$(POWER_JUDGED) $(POWER_REPORTED),$(eval $(call power_at_corner,$(corner))))

# The two simulations take about five minutes each and go side by side.
POWER_FIGURES = $(foreach corner,$(POWER_JUDGED) $(POWER_REPORTED),\
	$(POWER_BUILD)/$(corner)/workload.power $(POWER_BUILD)/$(corner)/idle_power.power)
power_ratio = OWN_POWER_JUDGED=$(POWER_JUDGED) OWN_POWER_REPORTED=$(POWER_REPORTED) OWN_POWER_FILES="$(1)" \
	tclsh scripts/power_ratio.tcl

# The ratio must also refuse a slow-corner idle figure raised to the workload's,
# and a missing slow-corner idle figure, while the typical pair stays as it is.
check-idle-power: scripts/power_ratio.tcl $(OWN_TIED_FLOP)
	@$(MAKE) --no-print-directory -j2 $(POWER_FIGURES)
	@$(call power_ratio,$(POWER_FIGURES)) > $(POWER_BUILD)/ratio.log 2>&1; \
	status=$$?; grep -h 'flops of\|: spares ' $(POWER_BUILD)/$(POWER_JUDGED)/idle_power_power.log; \
	grep -v '^\(PASS\|FAIL\) ' $(POWER_BUILD)/ratio.log; \
	$(call own_verdict,$(POWER_BUILD)/ratio.log,idle power)
	@mkdir -p $(POWER_BUILD)/raised
	@workload=$$(awk '{print $$3}' $(POWER_BUILD)/$(POWER_JUDGED)/workload.power); \
	awk -v figure=$$workload '{$$3 = figure} 1' $(POWER_BUILD)/$(POWER_JUDGED)/idle_power.power \
		> $(POWER_BUILD)/raised/idle_power.power
	@! $(call power_ratio,$(filter-out %/$(POWER_JUDGED)/idle_power.power,$(POWER_FIGURES)) \
		$(POWER_BUILD)/raised/idle_power.power) > $(POWER_BUILD)/raised.log 2>&1
	@grep -q '^FAIL idle power: .* at $(POWER_JUDGED)' $(POWER_BUILD)/raised.log
	@! $(call power_ratio,$(filter-out %/$(POWER_JUDGED)/idle_power.power,$(POWER_FIGURES))) \
		> $(POWER_BUILD)/missing.log 2>&1
	@grep -q '^FAIL idle power: no figures of the idle_power run at $(POWER_JUDGED)' $(POWER_BUILD)/missing.log
	@echo "idle power: refuses a raised and a missing idle figure at $(POWER_JUDGED)"
	@mkdir -p $(POWER_BUILD)/tied_flop
	@! $(call own_timing,$(POWER_JUDGED),func) OWN_DEF=$(OWN_TIED_FLOP) OWN_PARASITICS=placement OWN_RUN=idle_power \
		OWN_SAIF=$(POWER_BUILD)/idle_power.saif OWN_SAIF_SCOPE=activity_bench/bench/dut \
		OWN_POWER_FILE=$(POWER_BUILD)/tied_flop/idle_power.power $(PNR_RUN) scripts/power.tcl > $(POWER_BUILD)/tied_flop.log 2>&1
	@grep -q '^FAIL power (idle_power): 1 clock pins reach no clock port' $(POWER_BUILD)/tied_flop.log
	@echo "idle power: refuses a copy with an ordinary flop tied off like a spare, its clock pin on a tie net"

# FINAL FLOORPLAN

# The flow's floorplan check, on the final layout at the placed stage's rules.
check-final-floorplan: $(OWN_DEF)
	@mkdir -p $(OWN_BUILD)
	@$(call check_floorplan,$(abspath $(OWN_DEF)),placed) > $(OWN_BUILD)/floorplan.log 2>&1; \
	status=$$?; grep -h '^FAIL\|^utilization\|^spares' $(OWN_BUILD)/floorplan.log | head -20; \
	if [ $$status -eq 0 ] && grep -q 'floorplan check (placed): passed' $(OWN_BUILD)/floorplan.log; then \
		echo "PASS final floorplan: $$(grep -h '^utilization' $(OWN_BUILD)/floorplan.log)"; \
	else \
		echo "FAIL final floorplan: $$(grep -c '^FAIL' $(OWN_BUILD)/floorplan.log) faults, see $(OWN_BUILD)/floorplan.log"; exit 1; \
	fi

# FINAL EQUIVALENCE

# The netlist written from the final layout is proved equal to the RTL with scan
# held off. A copy in which the first NAND on a bit of the blender's difference, a
# partial product of its weight multipliers, is a NOR must be refused with a
# difference found, not for want of an answer.
EQUIVALENCE_BUILD = $(OWN_BUILD)/equivalence
FINAL_NETLIST = $(OWN_BUILD)/netlist/$(TOP).v.written

check-final-equivalence: $(OWN_BUILD)/netlist/$(TOP).v $(OWN_FILE_LIST) $(SRAM_LIBS) \
		tools/final_equivalence_job.yaml tools/equivalence_verdict.py tools/remove_port.py
	@mkdir -p $(EQUIVALENCE_BUILD)
	@$(call final_equivalence,$(EQUIVALENCE_BUILD)/final,$(OWN_FILE_LIST),$(FINAL_NETLIST),final equivalence) \
		> $(EQUIVALENCE_BUILD)/final.log 2>&1; \
	status=$$?; grep -h '^final equivalence: ' $(EQUIVALENCE_BUILD)/final.log; \
	$(call own_verdict,$(EQUIVALENCE_BUILD)/final.log,final equivalence)
	@sed '0,/sky130_fd_sc_hd__nand2_\([0-9]\) \([^ ]*\) (\.A(\\u_blend\.u_mix\.difference\[/s//sky130_fd_sc_hd__nor2_\1 \2 (.A(\\u_blend.u_mix.difference[/' \
		$(FINAL_NETLIST) > $(EQUIVALENCE_BUILD)/damaged.v
	@if cmp -s $(FINAL_NETLIST) $(EQUIVALENCE_BUILD)/damaged.v; then \
		echo "FAIL final equivalence: no NAND on the blender's difference to change"; exit 1; \
	fi
	@! $(call final_equivalence,$(EQUIVALENCE_BUILD)/damaged,$(OWN_FILE_LIST),$(EQUIVALENCE_BUILD)/damaged.v,final equivalence) \
		> $(EQUIVALENCE_BUILD)/damaged.log 2>&1
	@grep -q '^FAIL final equivalence: not equivalent' $(EQUIVALENCE_BUILD)/damaged.log
	@echo "final equivalence: refuses a copy with one NAND of the blender's multipliers turned into a NOR"
