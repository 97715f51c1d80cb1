// Kogge-Stone adder of the solver, written out so that synthesis keeps a logarithmic carry tree.
module ecf_solver_adder #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [0:LEVELS];
  logic [WIDTH-1:0] propagate_bits [0:LEVELS];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // The carry-in enters as the generate of a virtual bit below bit 0.
  assign half_sum = a ^ b;
  assign generate_bits[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = {half_sum[WIDTH-1:1], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (position >= SPAN) begin : g_merge
        assign generate_bits[level + 1][position] = generate_bits[level][position]
            | (propagate_bits[level][position] & generate_bits[level][position - SPAN]);
        assign propagate_bits[level + 1][position] = propagate_bits[level][position]
            & propagate_bits[level][position - SPAN];
      end else begin : g_pass
        assign generate_bits[level + 1][position] = generate_bits[level][position];
        assign propagate_bits[level + 1][position] = propagate_bits[level][position];
      end
    end
  end

  assign carry = {generate_bits[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];

endmodule
