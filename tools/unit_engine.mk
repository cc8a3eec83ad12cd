# ENGINE UNIT TEST

# $(1) file list, $(2) LANES, $(3) vector folder, $(4) log
define engine_simulate
	poppy sim -F $(1) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  --top tb_engine --threads $(ENGINE_THREADS) -G LANES=$(2) -G VECTORS=\"$(3)\" \
	  -G MAX_CYCLE=2000000 > $(4) 2>&1
endef
