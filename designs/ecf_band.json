{
  "top": "ecf_band",
  "files": ["rtl/ecf_band*.sv", "rtl/ecf_line_buffer*.sv", "rtl/ecf_cov_accum*.sv", "rtl/ecf_window*.sv", "rtl/ecf_project*.sv",
            "rtl/ecf_ring_node*.sv", "rtl/ecf_sync.sv", "rtl/ecf_reset_sync.sv", "rtl/ecf_clock_gate.sv", "rtl/ecf_sram_512x64.sv",
            "rtl/ecf_sram_64x64.sv"],
  "inc": [],
  "clocks": [{"port": "ref_clk", "period_ns": 40.0, "target_ns": 40.0},
             {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false},
                  {"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ecf_top_tb",
    "instance": "dut.u_band0",
    "files": ["rtl/ecf_top.sv", "rtl/ecf_solver*.sv", "rtl/ecf_reset_ctrl.sv", "rtl/ecf_ring_head.sv", "rtl/ecf_clock_mux.sv", "rtl/ecf_pll.sv",
              "tb/ecf_tb_pkg.sv", "tb/ecf_tb_lane.sv", "tb/ecf_tb_ring.sv", "tb/ecf_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecf_model",
  "macros": [
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist", "kind": "kit SRAM", "count": 4},
    {"name": "RM_IHPSG13_1P_64x64_c2_bm_bist", "kind": "kit SRAM", "count": 1}
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ecf_band/setup.tcl",
           "sdc": ["sdc/ecf_band.sdc", "sdc/ecf_band_func.sdc", "sdc/ecf_band_bypass.sdc", "sdc/ecf_band_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Digital Signal Processing Integrated Circuits (DSP ICs), Chapter 10 and Appendix C"]}
}
