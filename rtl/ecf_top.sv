// Top level of the eigen-clutter flow filter with its four bands, the solver, the PLL and the ring head.
module ecf_top (
  input  logic        samp0_valid,
  input  logic [31:0] samp0_data,
  output logic        samp0_ready,
  input  logic        samp1_valid,
  input  logic [31:0] samp1_data,
  output logic        samp1_ready,
  input  logic        samp2_valid,
  input  logic [31:0] samp2_data,
  output logic        samp2_ready,
  input  logic        samp3_valid,
  input  logic [31:0] samp3_data,
  output logic        samp3_ready,
  output logic        flow0_valid,
  output logic [15:0] flow0_data,
  input  logic        flow0_ready,
  output logic        flow1_valid,
  output logic [15:0] flow1_data,
  input  logic        flow1_ready,
  output logic        flow2_valid,
  output logic [15:0] flow2_data,
  input  logic        flow2_ready,
  output logic        flow3_valid,
  output logic [15:0] flow3_data,
  input  logic        flow3_ready,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        ref_clk,
  output logic        core_clk_out,
  input  logic        ref_rst_n,
  input  logic        core_rst_n,
  output logic        core_rst_out_n,
  input  logic        pll_bypass,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,            // chains are stitched by the flow
  output logic [7:0]  scan_out
);

  logic         core_clk;
  logic         pll_clk;
  logic         pll_lock;
  logic         pll_reset;
  logic         pll_ctrl_reset;
  logic [4:0]   pll_ref_div;
  logic [7:0]   pll_fb_div;
  logic [3:0]   pll_post_div;
  logic         clock_bypass;

  logic         ref_rst_sync_n;
  logic         band_core_rst_n;
  logic         core_rst_sync_n;
  logic         lock_sync;
  logic         core_run;

  logic [3:0]   cov_valid;
  logic [127:0] cov_data;
  logic [3:0]   cov_ready;
  logic [3:0]   eig_valid;
  logic [127:0] eig_data;
  logic [3:0]   eig_ready;
  logic [15:0]  solve_max;

  logic [3:0]   ring_valid;             // ring into band k
  logic [31:0]  ring_data;

  // CLOCKS
  assign clock_bypass = pll_bypass | test_mode;

  ecf_pll u_pll (
    .REF_CLK  (ref_clk),
    .RESET    (pll_reset),
    .REF_DIV  (pll_ref_div),
    .FB_DIV   (pll_fb_div),
    .POST_DIV (pll_post_div),
    .CLK_OUT  (pll_clk),
    .LOCK     (pll_lock)
  );

  ecf_clock_mux u_clk_mux (
    .pll_clk    (pll_clk),
    .ref_clk    (ref_clk),
    .select_ref (clock_bypass),
    .clk_out    (core_clk)
  );

  assign core_clk_out = core_clk;

  // RESETS
  ecf_reset_ctrl u_reset (
    .ref_clk         (ref_clk),
    .core_clk        (core_clk),
    .ref_rst_n       (ref_rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .pll_bypass      (pll_bypass),
    .pll_lock        (pll_lock),
    .pll_ctrl_reset  (pll_ctrl_reset),
    .ref_rst_sync_n  (ref_rst_sync_n),
    .band_core_rst_n (band_core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_out_n  (core_rst_out_n),
    .pll_reset       (pll_reset),
    .lock_sync       (lock_sync),
    .core_run        (core_run)
  );

  // RING HEAD
  ecf_ring_head u_ring_head (
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[7:0]),
    .pll_lock       (lock_sync),
    .core_run       (core_run),
    .clock_bypass   (clock_bypass),
    .pll_ctrl_reset (pll_ctrl_reset),
    .pll_ref_div    (pll_ref_div),
    .pll_fb_div     (pll_fb_div),
    .pll_post_div   (pll_post_div),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .solve_max      (solve_max)
  );

  // SOLVER
  ecf_solver u_solver (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .cov_valid (cov_valid),
    .cov_data  (cov_data),
    .cov_ready (cov_ready),
    .eig_valid (eig_valid),
    .eig_data  (eig_data),
    .eig_ready (eig_ready),
    .solve_max (solve_max)
  );

  // BAND 0
  ecf_band u_band0 (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (band_core_rst_n),
    .cfg_rst_n      (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (),
    .samp_valid     (samp0_valid),
    .samp_data      (samp0_data),
    .samp_ready     (samp0_ready),
    .flow_valid     (flow0_valid),
    .flow_data      (flow0_data),
    .flow_ready     (flow0_ready),
    .cov_valid      (cov_valid[0]),
    .cov_data       (cov_data[31:0]),
    .cov_ready      (cov_ready[0]),
    .eig_valid      (eig_valid[0]),
    .eig_data       (eig_data[31:0]),
    .eig_ready      (eig_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[7:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[15:8])
  );

  // BAND 1
  ecf_band u_band1 (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (band_core_rst_n),
    .cfg_rst_n      (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (),
    .samp_valid     (samp1_valid),
    .samp_data      (samp1_data),
    .samp_ready     (samp1_ready),
    .flow_valid     (flow1_valid),
    .flow_data      (flow1_data),
    .flow_ready     (flow1_ready),
    .cov_valid      (cov_valid[1]),
    .cov_data       (cov_data[63:32]),
    .cov_ready      (cov_ready[1]),
    .eig_valid      (eig_valid[1]),
    .eig_data       (eig_data[63:32]),
    .eig_ready      (eig_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[15:8]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[23:16])
  );

  // BAND 2
  ecf_band u_band2 (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (band_core_rst_n),
    .cfg_rst_n      (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (),
    .samp_valid     (samp2_valid),
    .samp_data      (samp2_data),
    .samp_ready     (samp2_ready),
    .flow_valid     (flow2_valid),
    .flow_data      (flow2_data),
    .flow_ready     (flow2_ready),
    .cov_valid      (cov_valid[2]),
    .cov_data       (cov_data[95:64]),
    .cov_ready      (cov_ready[2]),
    .eig_valid      (eig_valid[2]),
    .eig_data       (eig_data[95:64]),
    .eig_ready      (eig_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[23:16]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[31:24])
  );

  // BAND 3
  ecf_band u_band3 (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (band_core_rst_n),
    .cfg_rst_n      (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (),
    .samp_valid     (samp3_valid),
    .samp_data      (samp3_data),
    .samp_ready     (samp3_ready),
    .flow_valid     (flow3_valid),
    .flow_data      (flow3_data),
    .flow_ready     (flow3_ready),
    .cov_valid      (cov_valid[3]),
    .cov_data       (cov_data[127:96]),
    .cov_ready      (cov_ready[3]),
    .eig_valid      (eig_valid[3]),
    .eig_data       (eig_data[127:96]),
    .eig_ready      (eig_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[31:24]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // SCAN
  assign scan_out = 8'h00;

endmodule
