// Issue register, sixteen CORDIC stages and the four rotation codes of the solver.
module ecf_solver_pipeline #(
  parameter int TAG_BITS = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                issue_valid,
  input  logic [29:0]         issue_x,        // saturated to 29 bits and pre-rotated
  input  logic [29:0]         issue_y,
  input  logic                issue_leader,
  input  logic                issue_sign,     // sign of the pre-rotated y, first digit of a leader
  input  logic [1:0]          issue_code,
  input  logic [2:0]          issue_source_a,
  input  logic                issue_negate_a,
  input  logic [2:0]          issue_source_b,
  input  logic                issue_negate_b,
  input  logic [TAG_BITS-1:0] issue_tag,
  output logic [TAG_BITS-1:0] last_tag,       // tag entering the last stage
  input  logic [29:0]         last_constant_x,
  input  logic [29:0]         last_constant_y,
  output logic                result_valid,
  output logic [29:0]         result_x,
  output logic [29:0]         result_y,
  output logic [TAG_BITS-1:0] result_tag
);

  localparam int STAGES = 16;
  // Digits 1 to 16 of the zero code, a rotation by about -1.5e-5 rad.
  localparam logic [16:1] ZERO_CODE = 16'b0101_0111_1100_0001;

  logic                valid [0:STAGES];
  logic [29:0]         x [0:STAGES];
  logic [29:0]         y [0:STAGES];
  logic [4:0]          control [0:STAGES];
  logic                leader [0:STAGES];
  logic [1:0]          code [0:STAGES];
  logic [2:0]          source_a [0:STAGES];
  logic                negate_a [0:STAGES];
  logic [2:0]          source_b [0:STAGES];
  logic                negate_b [0:STAGES];
  logic [TAG_BITS-1:0] tag [0:STAGES];

  logic [3:0][16:1]    code_bits;
  logic [4:0]          code_first;
  logic                digit_u_first;
  logic                digit_v_first;
  logic                write [1:STAGES];
  logic [1:0]          write_index [1:STAGES];
  logic                write_digit [1:STAGES];
  logic                issue_gated_clk;

  // FIRST DIGITS
  assign code_first = {ZERO_CODE[1], code_bits[3][1], code_bits[2][1], code_bits[1][1], code_bits[0][1]};

  always_comb begin
    if (issue_leader) begin
      digit_u_first = issue_sign;
      digit_v_first = issue_sign;
    end else begin
      digit_u_first = code_first[issue_source_a] ^ issue_negate_a;
      digit_v_first = code_first[issue_source_b] ^ issue_negate_b;
    end
  end

  // ISSUE REGISTER
  ecf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode),
    .gated_clk   (issue_gated_clk)
  );

  always_ff @(posedge issue_gated_clk) begin
    x[0] <= issue_x;
    y[0] <= issue_y;
    // stage 1 decode: rotate, negate x operand, negate y operand, diagonal operand, negate it
    control[0] <= {digit_u_first == digit_v_first, (digit_u_first == digit_v_first) & digit_u_first,
                   (digit_u_first == digit_v_first) & ~digit_u_first, 1'b1, digit_u_first == digit_v_first};
    leader[0] <= issue_leader;
    code[0] <= issue_code;
    source_a[0] <= issue_source_a;
    negate_a[0] <= issue_negate_a;
    source_b[0] <= issue_source_b;
    negate_b[0] <= issue_negate_b;
    tag[0] <= issue_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= issue_valid;
    end
  end

  // STAGES
  for (genvar index = 1; index <= STAGES; index++) begin : g_stage
    logic [4:0]  code_next;
    logic [29:0] constant_x;
    logic [29:0] constant_y;

    if (index < STAGES) begin : g_next
      assign code_next = {ZERO_CODE[index + 1], code_bits[3][index + 1], code_bits[2][index + 1],
                          code_bits[1][index + 1], code_bits[0][index + 1]};
      assign constant_x = 30'd0;
      assign constant_y = 30'd0;
    end else begin : g_last
      assign code_next = 5'd0;
      assign constant_x = last_constant_x;
      assign constant_y = last_constant_y;
    end

    ecf_solver_stage #(
      .INDEX    (index),
      .TAG_BITS (TAG_BITS)
    ) u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .in_valid         (valid[index - 1]),
      .in_x             (x[index - 1]),
      .in_y             (y[index - 1]),
      .in_control       (control[index - 1]),
      .in_leader        (leader[index - 1]),
      .in_code          (code[index - 1]),
      .in_source_a      (source_a[index - 1]),
      .in_negate_a      (negate_a[index - 1]),
      .in_source_b      (source_b[index - 1]),
      .in_negate_b      (negate_b[index - 1]),
      .in_tag           (tag[index - 1]),
      .constant_x       (constant_x),
      .constant_y       (constant_y),
      .code_next        (code_next),
      .code_write       (write[index]),
      .code_write_index (write_index[index]),
      .code_write_digit (write_digit[index]),
      .out_valid        (valid[index]),
      .out_x            (x[index]),
      .out_y            (y[index]),
      .out_control      (control[index]),
      .out_leader       (leader[index]),
      .out_code         (code[index]),
      .out_source_a     (source_a[index]),
      .out_negate_a     (negate_a[index]),
      .out_source_b     (source_b[index]),
      .out_negate_b     (negate_b[index]),
      .out_tag          (tag[index])
    );
  end

  // CODE REGISTERS
  // Digit 1 is recorded at issue and digit i+1 by stage i, in the cycle that computes it, so a
  // follower issued one cycle behind its leader already finds every digit it needs.
  for (genvar which = 0; which < 4; which++) begin : g_code
    always_ff @(posedge clk) begin
      if (issue_valid && issue_leader && issue_code == which) begin
        code_bits[which][1] <= ~issue_sign;
      end
    end

    for (genvar bit_index = 2; bit_index <= STAGES; bit_index++) begin : g_bit
      always_ff @(posedge clk) begin
        if (write[bit_index - 1] && write_index[bit_index - 1] == which) begin
          code_bits[which][bit_index] <= write_digit[bit_index - 1];
        end
      end
    end
  end

  // RESULT
  assign last_tag = tag[STAGES - 1];
  assign result_valid = valid[STAGES];
  assign result_x = x[STAGES];
  assign result_y = y[STAGES];
  assign result_tag = tag[STAGES];

endmodule
