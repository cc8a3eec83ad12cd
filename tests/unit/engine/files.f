../../../rtl/pcs_sequencer.sv
../../../rtl/pcs_ring.sv
../../../rtl/pcs_transpose.sv
../../../rtl/pcs_input.sv
../../../rtl/pcs_async_fifo.sv
../../../rtl/pcs_sync.sv
../../../rtl/pcs_reset_sync.sv
../../../rtl/pcs_fft_lane.sv
../../../rtl/pcs_fft_butterfly.sv
../../../rtl/pcs_fft_eighth.sv
../../../rtl/pcs_fft_twiddle.sv
../../../rtl/pcs_cross_power.sv
../../../rtl/pcs_peak.sv
../../../rtl/pcs_ram_512x32.sv
../../../rtl/pcs_clock_gate.sv
cell_models.sv
engine_camera.sv
tb_engine.sv
