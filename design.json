{
  "top": "siarnaq_pcs",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_cfg", "period_ns": 26.666, "target_ns": 26.666},
    {"port": "clk_pix_a", "period_ns": 11.764, "target_ns": 11.764},
    {"port": "clk_pix_b", "period_ns": 11.764, "target_ns": 11.764}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_pix_a_n", "active": "low", "sync": false},
    {"port": "rst_pix_b_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pcs_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "estimate_cycles_per_4_lines", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
