// Accumulator of carry-save products with a registered carry between its two halves.
module ecf_project_accumulator #(
  parameter int WIDTH = 35,
  parameter int LOW = 18                     // bits below the registered carry
) (
  input  logic             clk,
  input  logic             restart,          // the sum starts again from start_value
  input  logic [WIDTH-1:0] start_value,
  input  logic [WIDTH-1:0] addend_sum,
  input  logic [WIDTH-1:0] addend_carry,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-1:0]     held;
  logic                 pending;             // carry out of the lower half, worth 2^LOW
  logic [WIDTH-1:0]     base;
  logic                 carry_in;
  logic [WIDTH-1:0]     half_sum;
  logic [WIDTH-1:0]     half_carry;
  logic [LOW:0]         lower;
  logic [WIDTH-LOW-1:0] upper;

  // The upper half takes the carry of the previous step, so neither half waits
  // for the other and no carry runs the whole width in one cycle.
  assign base = restart ? start_value : held;
  assign carry_in = ~restart & pending;
  assign half_sum = base ^ addend_sum ^ addend_carry;
  assign half_carry = ((base & addend_sum) | (base & addend_carry) | (addend_sum & addend_carry)) << 1;
  assign lower = {1'b0, half_sum[LOW-1:0]} + {1'b0, half_carry[LOW-1:0]};
  assign upper = half_sum[WIDTH-1:LOW] + half_carry[WIDTH-1:LOW] + {{(WIDTH-LOW-1){1'b0}}, carry_in};

  always_ff @(posedge clk) begin
    held <= {upper, lower[LOW-1:0]};
    pending <= lower[LOW];
  end

  assign total = {held[WIDTH-1:LOW] + {{(WIDTH-LOW-1){1'b0}}, pending}, held[LOW-1:0]};

endmodule
