{
  "top": "siarnaq_pcs_lanes2",
  "files": [
    "build/lanes2_id/src/rtl/pcs_async_fifo.sv",
    "build/lanes2_id/src/rtl/pcs_blend.sv",
    "build/lanes2_id/src/rtl/pcs_blend_gain.sv",
    "build/lanes2_id/src/rtl/pcs_blend_mix.sv",
    "build/lanes2_id/src/rtl/pcs_blend_shift.sv",
    "build/lanes2_id/src/rtl/pcs_clock_gate.sv",
    "build/lanes2_id/src/rtl/pcs_cross_power.sv",
    "build/lanes2_id/src/rtl/pcs_estimate_out.sv",
    "build/lanes2_id/src/rtl/pcs_fft_butterfly.sv",
    "build/lanes2_id/src/rtl/pcs_fft_eighth.sv",
    "build/lanes2_id/src/rtl/pcs_fft_lane.sv",
    "build/lanes2_id/src/rtl/pcs_fft_twiddle.sv",
    "build/lanes2_id/src/rtl/pcs_hist_camera.sv",
    "build/lanes2_id/src/rtl/pcs_hist_queue.sv",
    "build/lanes2_id/src/rtl/pcs_histogram.sv",
    "build/lanes2_id/src/rtl/pcs_input.sv",
    "build/lanes2_id/src/rtl/pcs_peak.sv",
    "build/lanes2_id/src/rtl/pcs_ram_1024x8.sv",
    "build/lanes2_id/src/rtl/pcs_ram_256x32.sv",
    "build/lanes2_id/src/rtl/pcs_ram_512x32.sv",
    "build/lanes2_id/src/rtl/pcs_regs.sv",
    "build/lanes2_id/src/rtl/pcs_reset_sync.sv",
    "build/lanes2_id/src/rtl/pcs_ring.sv",
    "build/lanes2_id/src/rtl/pcs_sequencer.sv",
    "build/lanes2_id/src/rtl/pcs_sync.sv",
    "build/lanes2_id/src/rtl/pcs_transpose.sv",
    "build/lanes2_id/src/rtl/siarnaq_pcs_lanes2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "clk_pix_a",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "clk_pix_b",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_siarnaq_pcs",
    "files": [
      "build/lanes2_id/src/tb/tb_camera.sv",
      "build/lanes2_id/src/tb/tb_axil_master.sv",
      "build/lanes2_id/src/tb/tb_pixel_sink.sv",
      "build/lanes2_id/src/tb/tb_estimate_sink.sv",
      "build/lanes2_id/src/tb/tb_siarnaq_pcs.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes2_id/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_power",
      "+test=idle_restart",
      "+test=backpressure +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=dy_limits",
      "+test=camera_offsets",
      "+test=dx_and_peaks",
      "+test=histogram",
      "+test=web"
    ],
    "defines": {
      "PCS_CASE_DIR": "\"build/lanes2_id/src/tests/cases\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes2_id/src/model/pcs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "estimate_cycles_per_4_lines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
