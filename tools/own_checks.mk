# OWN CHECKS

# Four-state run of a bench that starts from X, with the kit's cell models and no
# timing checks. $(1) top, $(2) file list, $(3) log
define four_state_run
	$(SIM_EXE) sim -f $(2) -DFUNCTIONAL -DUNIT_DELAY= -nospecify --top $(1) --seed 1 > $(3) 2>&1
endef

# Two-state build that writes SAIF. Most netlist nets start with an underscore,
# which the simulator leaves out of traces unless told otherwise.
# $(1) top, $(2) build folder, $(3) file list, $(4) parameter overrides NAME=VALUE
define activity_build
	rm -rf $(2)
	mkdir -p $(2)
	$(SIM_BUILD_EXE) $(SIM_OPTIONS) --trace-saif --trace-underscore --top-module $(1) -Mdir $(2) \
		$(foreach parameter,$(4),-G$(parameter)) -f $(3) > $(2)/build.log 2>&1 \
		|| (grep -i -m 20 error $(2)/build.log; exit 1)
endef
