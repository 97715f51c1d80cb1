// Two-flop synchronizer for unit benches, whose first stage takes a changed input one cycle late at random
// to stand for metastability, and never later than that.
module ecf_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
      late <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if (d[index] != sync_stage1[index] && !late[index] && $urandom % 2 == 0) begin
          late[index] <= 1'b1;
        end else begin
          sync_stage1[index] <= d[index];
          late[index] <= 1'b0;
        end
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
