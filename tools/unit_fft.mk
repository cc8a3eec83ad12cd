# FFT LANE UNIT TEST

UNIT_FFT_SIM_EXE ?= poppy
UNIT_FFT_THREADS ?= 2

# $(1) file list, $(2) plusargs
define unit_fft_four_state
	$(UNIT_FFT_SIM_EXE) sim --threads $(UNIT_FFT_THREADS) --top tb_pcs_fft_lane -f $(1) $(2)
endef

# $(1) file list, $(2) plusargs, $(3) seed of the lanes' random start state
define unit_fft_random_state
	$(UNIT_FFT_SIM_EXE) sim --threads $(UNIT_FFT_THREADS) --top tb_pcs_fft_lane --seed $(3) \
	  --two-state=random:$(3) --two-state-module pcs_fft_lane -f $(1) $(2)
endef
