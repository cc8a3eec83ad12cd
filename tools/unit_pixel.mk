# PIXEL SIDE UNIT TESTS

UNIT_PIXEL_SIM_EXE ?= poppy
UNIT_PIXEL_THREADS ?= 1
UNIT_PIXEL_OPTIONS = sim --threads $(UNIT_PIXEL_THREADS) --timescale 1ns/1ps

# $(1) top, $(2) file list, $(3) options and plusargs, $(4) log
# A run passes only when the simulator exits 0 and the bench printed its PASS line.
define unit_pixel_run
	$(UNIT_PIXEL_SIM_EXE) $(UNIT_PIXEL_OPTIONS) --top $(1) -f $(2) $(3) > $(4) 2>&1 \
	  || (grep -m 20 ERROR $(4); exit 1)
	grep -q '^PASS $(1)' $(4) || (tail -20 $(4); exit 1)
endef

# $(1) top, $(2) file list, $(3) options and plusargs, $(4) log, $(5) seed, $(6) unit
# The unit starts from a random state of its registers.
define unit_pixel_random
	$(call unit_pixel_run,$(1),$(2),--seed $(5) --two-state=random:$(5) --two-state-module $(6) $(3),$(4))
endef

# $(1) top, $(2) file list, $(3) options and plusargs, $(4) log
# The bench is given a wrong expected value and must fail.
define unit_pixel_must_fail
	! $(UNIT_PIXEL_SIM_EXE) $(UNIT_PIXEL_OPTIONS) --top $(1) -f $(2) $(3) +inject > $(4) 2>&1
	grep -q 'FAIL $(1)' $(4)
endef
