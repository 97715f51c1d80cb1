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
  input  logic [4:0]          in_control,     // decoded digit pair of this stage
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
  output logic [4:0]          out_control,    // decoded digit pair of the next stage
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

  // Controls of stage index for digits u, v: rotate, negate the x rotation operand, negate the y
  // rotation operand, use the diagonal operand, negate it. Stages 1 to 5 keep the exact double
  // rotation, 6 to 11 the unit-gain form, and 12 to 16 carry one gain compensation factor each.
  function automatic logic [4:0] controls_of(input int index, input logic u, input logic v);
    logic rotation;
    rotation = u == v;
    if (index <= 5) begin
      return {rotation, rotation & u, rotation & ~u, 1'b1, rotation};
    end else if (index <= 11) begin
      return {rotation, rotation & u, rotation & ~u, rotation, rotation};
    end
    return {rotation, rotation & u, rotation & ~u, 1'b1, index != 12};
  endfunction

  // DIGIT CONTROLS
  // The digit pair arrives decoded (see ecf_solver_pipeline), so that no decode sits in front of
  // the wide operand gates.
  assign rotate = in_control[4];
  assign rotation_negate_x = in_control[3];
  assign rotation_negate_y = in_control[2];
  assign diagonal_use = in_control[1];
  assign diagonal_negate = in_control[0];

  // OPERANDS
  assign y_shifted = $signed(in_y) >>> ROTATION_SHIFT;
  assign x_shifted = $signed(in_x) >>> ROTATION_SHIFT;
  assign x_diagonal_shifted = $signed(in_x) >>> DIAGONAL_SHIFT;
  assign y_diagonal_shifted = $signed(in_y) >>> DIAGONAL_SHIFT;
  assign x_rotation = (y_shifted & {30{rotate}}) ^ {30{rotation_negate_x}};
  assign y_rotation = (x_shifted & {30{rotate}}) ^ {30{rotation_negate_y}};
  assign x_diagonal = (x_diagonal_shifted & {30{diagonal_use}}) ^ {30{diagonal_negate}};
  assign y_diagonal = (y_diagonal_shifted & {30{diagonal_use}}) ^ {30{diagonal_negate}};

  // SUM
  // The operands are compressed to two words in front of the one carry-propagate adder. The
  // carry-ins that complete the negations fill the free lowest bits of the carry words.
  logic [29:0] x_partial;
  logic [29:0] x_carries;
  logic [29:0] y_partial;
  logic [29:0] y_carries;
  logic        x_carry_in;
  logic        y_carry_in;

  always_comb begin
    {x_partial, x_carries, x_carry_in} = compress(in_x, x_rotation, x_diagonal, constant_x,
                                                  rotation_negate_x, diagonal_negate);
    {y_partial, y_carries, y_carry_in} = compress(in_y, y_rotation, y_diagonal, constant_y,
                                                  rotation_negate_y, diagonal_negate);
  end

  function automatic logic [60:0] compress(input logic [29:0] first, input logic [29:0] second,
                                           input logic [29:0] third, input logic [29:0] fourth,
                                           input logic carry_a, input logic carry_b);
    logic [29:0] partial;
    logic [29:0] carries;
    logic [29:0] partial_last;
    logic [29:0] carries_last;
    partial = first ^ second ^ third;
    carries = {(first[28:0] & second[28:0]) | (first[28:0] & third[28:0]) | (second[28:0] & third[28:0]),
               carry_a};
    if (INDEX == 16) begin
      partial_last = partial ^ carries ^ fourth;
      carries_last = {(partial[28:0] & carries[28:0]) | (partial[28:0] & fourth[28:0])
                      | (carries[28:0] & fourth[28:0]), carry_b};
      return {partial_last, carries_last, 1'b0};
    end
    return {partial, carries, carry_b};
  endfunction

  ecf_solver_adder #(
    .WIDTH (30)
  ) u_x_adder (
    .a        (x_partial),
    .b        (x_carries),
    .carry_in (x_carry_in),
    .sum      (x_next)
  );

  ecf_solver_adder #(
    .WIDTH (30)
  ) u_y_adder (
    .a        (y_partial),
    .b        (y_carries),
    .carry_in (y_carry_in),
    .sum      (y_next)
  );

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
    out_control <= controls_of(INDEX + 1, digit_u_next, digit_v_next);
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
