// Reset synchronizers, lock qualification and the combined core reset of the top.
module ecf_reset_ctrl (
  input  logic ref_clk,
  input  logic core_clk,
  input  logic ref_rst_n,          // pin
  input  logic core_rst_n,         // pin
  input  logic test_mode,
  input  logic pll_bypass,
  input  logic pll_lock,           // PLL LOCK, asynchronous
  input  logic pll_ctrl_reset,     // PLL_CTRL.RESET
  output logic ref_rst_sync_n,     // ring head and PLL control
  output logic band_core_rst_n,    // combined core reset for the bands
  output logic core_rst_sync_n,    // top core domain
  output logic core_rst_out_n,
  output logic pll_reset,
  output logic lock_sync,          // ref domain
  output logic core_run            // ref domain
);

  logic core_pin_seen_n;
  logic lock_ok;
  logic core_release_n;

  // REF DOMAIN
  ecf_reset_sync u_ref_reset (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ref_rst_sync_n)
  );

  // Same release as a band's cfg_frozen, so the top leaves reset together with the bands.
  ecf_reset_sync u_core_pin_seen (
    .clk        (ref_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_pin_seen_n)
  );

  ecf_sync u_lock_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_sync_n),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  // PLL RESET
  assign pll_reset = ~ref_rst_sync_n | pll_ctrl_reset | test_mode;

  // COMBINED CORE RESET
  assign lock_ok = lock_sync | pll_bypass | test_mode;
  assign band_core_rst_n = core_rst_n & lock_ok;
  assign core_release_n = band_core_rst_n & core_pin_seen_n;

  // CORE DOMAIN
  ecf_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_release_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // The port has its own two-flop chain, because the synchronizer's output is bypassed in test mode.
  ecf_sync u_core_out (
    .clk   (core_clk),
    .rst_n (core_release_n),
    .d     (1'b1),
    .q     (core_rst_out_n)
  );

  // CORE STATUS TO THE RING
  ecf_sync u_core_run_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_sync_n),
    .d     (core_rst_out_n),
    .q     (core_run)
  );

endmodule
