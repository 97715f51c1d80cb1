{
  "top": "ecf_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "ref_clk", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ecf_top_tb",
    "files": ["tb/ecf_tb_pkg.sv", "tb/ecf_tb_lane.sv", "tb/ecf_tb_ring.sv", "tb/ecf_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stalls", "+test=r2_flow_stall", "+test=r3_config", "+test=lines5", "+test=r6_pll",
                 "+test=resets", "+test=reset_min", "+test=registers", "+test=extremes", "+test=r1_tissue", "+test=rank1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecf_model",
  "macros": [
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist", "kind": "kit SRAM", "count": 16, "inside": "ecf_band"},
    {"name": "RM_IHPSG13_1P_64x64_c2_bm_bist", "kind": "kit SRAM", "count": 4, "inside": "ecf_band"},
    {"name": "ecf_pll", "kind": "black box", "instances": ["u_pll"], "stub": "rtl/ecf_pll.sv",
     "lef": "views/ecf_pll/ecf_pll.lef", "model": "views/ecf_pll/ecf_pll_model.sv",
     "lib": {"slow": "views/ecf_pll/ecf_pll_slow.lib", "typical": "views/ecf_pll/ecf_pll_typ.lib", "fast": "views/ecf_pll/ecf_pll_fast.lib"}},
    {"name": "ecf_band", "kind": "hardened block", "instances": ["u_band0", "u_band1", "u_band2", "u_band3"],
     "design": "designs/ecf_band.json"}
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ecf_top/setup.tcl",
           "sdc": ["sdc/ecf_top.sdc", "sdc/ecf_top_func.sdc", "sdc/ecf_top_bypass.sdc", "sdc/ecf_top_shift.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Digital Signal Processing Integrated Circuits (DSP ICs), Chapter 10 and Appendix C"]}
}
