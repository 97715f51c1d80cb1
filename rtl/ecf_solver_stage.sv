// One double micro-rotation stage of the solver's CORDIC pipeline.
module ecf_solver_stage #(
  parameter int INDEX = 1,
  parameter int TAG_BITS = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [29:0]         in_x,
  input  logic [29:0]         in_y,
  input  logic                in_digit_u,     // 1 for +1
  input  logic                in_digit_v,
  input  logic                in_leader,
  input  logic [1:0]          in_code,        // code a leader records
  input  logic [2:0]          in_source_a,
  input  logic                in_negate_a,
  input  logic [2:0]          in_source_b,
  input  logic                in_negate_b,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [29:0]         constant_x,     // used by the last stage only
  input  logic [29:0]         constant_y,
  input  logic [4:0]          code_next,      // digit INDEX+1 of VP1, VP2, VA1, VA2, zero code
  output logic                code_write,
  output logic [1:0]          code_write_index,
  output logic                code_write_digit,
  output logic                out_valid,
  output logic [29:0]         out_x,
  output logic [29:0]         out_y,
  output logic                out_digit_u,
  output logic                out_digit_v,
  output logic                out_leader,
  output logic [1:0]          out_code,
  output logic [2:0]          out_source_a,
  output logic                out_negate_a,
  output logic [2:0]          out_source_b,
  output logic                out_negate_b,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int ROTATION_SHIFT = INDEX - 1;
  localparam int DIAGONAL_SHIFT = (INDEX <= 5) ? 2 * INDEX : (INDEX <= 11) ? 2 * INDEX - 1 :
                                  (INDEX == 12) ? 16 : (INDEX == 13) ? 12 : (INDEX == 14) ? 11 :
                                  (INDEX == 15) ? 6 : 2;

  logic        rotate;
  logic [29:0] y_shifted;
  logic [29:0] x_shifted;
  logic [29:0] x_diagonal_shifted;
  logic [29:0] y_diagonal_shifted;
  logic        rotation_negate_x;
  logic        rotation_negate_y;
  logic        diagonal_use;
  logic        diagonal_negate;
  logic [29:0] x_rotation;
  logic [29:0] y_rotation;
  logic [29:0] x_diagonal;
  logic [29:0] y_diagonal;
  logic [29:0] x_next;
  logic [29:0] y_next;
  logic        digit_u_next;
  logic        digit_v_next;
  logic        gated_clk;

  // DIGIT DECODE
  assign rotate = in_digit_u == in_digit_v;
  assign rotation_negate_x = in_digit_u;
  assign rotation_negate_y = ~in_digit_u;

  // Stages 1 to 5 keep the exact double rotation, 6 to 11 the unit-gain form, and 12 to 16
  // carry one factor of the gain compensation each.
  always_comb begin
    if (INDEX <= 5) begin
      diagonal_use = 1'b1;
      diagonal_negate = rotate;
    end else if (INDEX <= 11) begin
      diagonal_use = rotate;
      diagonal_negate = 1'b1;
    end else begin
      diagonal_use = 1'b1;
      diagonal_negate = INDEX != 12;
    end
  end

  // OPERANDS
  assign y_shifted = $signed(in_y) >>> ROTATION_SHIFT;
  assign x_shifted = $signed(in_x) >>> ROTATION_SHIFT;
  assign x_diagonal_shifted = $signed(in_x) >>> DIAGONAL_SHIFT;
  assign y_diagonal_shifted = $signed(in_y) >>> DIAGONAL_SHIFT;
  assign x_rotation = rotate ? (y_shifted ^ {30{rotation_negate_x}}) : 30'd0;
  assign y_rotation = rotate ? (x_shifted ^ {30{rotation_negate_y}}) : 30'd0;
  assign x_diagonal = diagonal_use ? (x_diagonal_shifted ^ {30{diagonal_negate}}) : 30'd0;
  assign y_diagonal = diagonal_use ? (y_diagonal_shifted ^ {30{diagonal_negate}}) : 30'd0;

  // SUM
  // The operands are compressed to two words before the one carry-propagate adder. The carry-ins
  // that complete the two negations fill the free lowest bits of the carry words.
  assign x_next = sum_of(in_x, x_rotation, x_diagonal, constant_x, rotate & rotation_negate_x,
                         diagonal_use & diagonal_negate);
  assign y_next = sum_of(in_y, y_rotation, y_diagonal, constant_y, rotate & rotation_negate_y,
                         diagonal_use & diagonal_negate);

  function automatic logic [29:0] sum_of(input logic [29:0] first, input logic [29:0] second,
                                         input logic [29:0] third, input logic [29:0] fourth,
                                         input logic carry_a, input logic carry_b);
    logic [29:0] partial;
    logic [29:0] carries;
    logic [29:0] partial_last;
    logic [29:0] carries_last;
    logic [30:0] total;
    partial = first ^ second ^ third;
    carries = {(first[28:0] & second[28:0]) | (first[28:0] & third[28:0]) | (second[28:0] & third[28:0]), carry_a};
    if (INDEX == 16) begin
      partial_last = partial ^ carries ^ fourth;
      carries_last = {(partial[28:0] & carries[28:0]) | (partial[28:0] & fourth[28:0])
                      | (carries[28:0] & fourth[28:0]), carry_b};
      total = {partial_last, 1'b0} + {carries_last, 1'b0};
    end else begin
      total = {partial, 1'b1} + {carries, carry_b};
    end
    return total[30:1];
  endfunction

  // NEXT DIGITS
  // A leader turns against the sign of y, which is the next digit of both its streams.
  always_comb begin
    if (in_leader) begin
      digit_u_next = y_next[29];
      digit_v_next = y_next[29];
    end else begin
      digit_u_next = code_next[in_source_a] ^ in_negate_a;
      digit_v_next = code_next[in_source_b] ^ in_negate_b;
    end
  end

  // A leader rotates against the sign of y, so the code records +1 for y >= 0.
  assign code_write = in_valid & in_leader & (INDEX < 16);
  assign code_write_index = in_code;
  assign code_write_digit = ~y_next[29];

  // STAGE REGISTER
  ecf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_x <= x_next;
    out_y <= y_next;
    out_digit_u <= digit_u_next;
    out_digit_v <= digit_v_next;
    out_leader <= in_leader;
    out_code <= in_code;
    out_source_a <= in_source_a;
    out_negate_a <= in_negate_a;
    out_source_b <= in_source_b;
    out_negate_b <= in_negate_b;
    out_tag <= in_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
