# RELEASE 1.2 VIEWS

# Release 1.2 hands off the ECO layout. Its views are written and read back by the
# views rules of release 1.1, pointed at the ECO's final DEF and GDS, in a folder
# of their own.
PEAK_MIN ?= $(abspath build/peak_min)
PEAK_MIN_FINAL ?= $(PEAK_MIN)/final
PEAK_MIN_VIEWS ?= $(PEAK_MIN)/views
PEAK_MIN_VIEWS_DEF ?= $(PEAK_MIN_FINAL)/$(TOP).def
PEAK_MIN_VIEWS_GDS ?= $(PEAK_MIN_FINAL)/$(TOP).gds
PEAK_MIN_LAYOUT = the ECO layout of commit $(shell git rev-parse --short HEAD) (release 1.7)

.PHONY: views-peak-min

# make views writes both releases' views. The ECO's own call names its folder on
# the command line, which keeps it from starting itself again.
ifneq ($(origin VIEWS),command line)
views: views-peak-min
endif

# The new register flops must be counted with clk_core in the clock report.
views-peak-min: $(PEAK_MIN_VIEWS_DEF) $(PEAK_MIN_VIEWS_GDS) $(PEAK_MIN_VIEWS)/readback/pin_map.log
	$(MAKE) --no-print-directory views VIEWS=$(PEAK_MIN_VIEWS) VIEWS_DEF=$(abspath $(PEAK_MIN_VIEWS_DEF)) \
		VIEWS_GDS=$(abspath $(PEAK_MIN_VIEWS_GDS)) VIEWS_LAYOUT="$(PEAK_MIN_LAYOUT)" OWN_EXCHANGE_FLOPS='eco_peak_min.min_peak*'

# PIN MAP

# The ECO keeps every pin of its base, so its pin map must equal the one in the
# integration notes, which is written from the ECO layout of the release, apart from
# the line that names the layout.
$(PEAK_MIN_VIEWS)/pin_map.rst: $(PEAK_MIN_VIEWS_DEF) flow/pin_map.py
	mkdir -p $(dir $@)
	python3 flow/pin_map.py $< $@ "$(PEAK_MIN_LAYOUT)"

$(PEAK_MIN_VIEWS)/readback/pin_map.log: $(PEAK_MIN_VIEWS)/pin_map.rst doc/pin_map.rst
	mkdir -p $(dir $@)
	diff -I 'layout of commit ' doc/pin_map.rst $< > $@.new; \
		status=$$?; head -20 $@.new; \
		if [ $$status -eq 0 ]; then echo "PASS pin map: the ECO layout has every pin where the integration notes' pin map has it"; \
		else echo "FAIL pin map: $$(grep -c '^[<>]' $@.new) lines differ from the integration notes' pin map"; exit 1; fi
	mv $@.new $@
