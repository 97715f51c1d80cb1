// Reset synchronizer, asynchronous assertion and two-flop release.
module ecf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan test drives the reset straight from the pin so that it stays controllable.
  assign rst_sync_n = test_mode ? rst_n : sync_stage2;

endmodule
