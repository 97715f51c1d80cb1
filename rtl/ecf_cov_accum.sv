// Covariance products of each pixel and the 16 line accumulators of a band.
module ecf_cov_accum #(
  parameter int CYCLES_PER_PIXEL = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             pixel_valid,
  input  logic [127:0]     pixel_data,
  input  logic             pixel_last,
  input  logic [11:0]      pixel_line,
  output logic             sum_valid,
  output logic [16*42-1:0] sum_data,
  output logic [11:0]      sum_line
);

  // SCHEDULE
  // Each lane is a pair of multipliers whose products are added or subtracted into one accumulator term, so
  // a lane serves one accumulator per step. Two lanes give the ceil(32 / CPP) = 4 multipliers for CPP 8 to 10.
  // The plan fills LANES * STEPS = 16 slots exactly, which holds for every CPP from 8 up.
  localparam int LANES = (16 + CYCLES_PER_PIXEL - 1) / CYCLES_PER_PIXEL;
  localparam int STEPS = 16 / LANES;
  localparam int SLOTS = LANES * STEPS;
  localparam int WIDTH = 42;
  localparam int DIGITS = 8;                      // radix-4 Booth digits of a 16-bit multiplier
  localparam int ROWS = 2 * DIGITS + 3;           // partial products, two negation rows, the bias row

  // Accumulator served by lane l in step s, at slot l * STEPS + s. Lane 0 takes every term with q = 3 and
  // d0, lane 1 every term with q = 1 or 2, so that the I_q and Q_q multipliers see two sources each.
  function automatic int slot_term(int slot);
    int order [16] = '{0, 8, 9, 12, 13, 14, 15, 3, 4, 5, 6, 7, 1, 10, 11, 2};
    return order[slot];
  endfunction

  function automatic int term_slot(int term);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_term(slot) == term) begin
        return slot;
      end
    end
    return 0;
  endfunction

  // Indices p and q of term k in link order, and whether it is an imaginary part.
  function automatic logic [4:0] term_plan(int term);
    int pair_p [6] = '{0, 0, 0, 1, 1, 2};
    int pair_q [6] = '{1, 2, 3, 2, 3, 3};
    logic [1:0] p;
    logic [1:0] q;
    logic imaginary;
    if (term < 4) begin
      p = 2'(term);
      q = 2'(term);
      imaginary = 1'b0;
    end else begin
      p = 2'(pair_p[(term - 4) / 2]);
      q = 2'(pair_q[(term - 4) / 2]);
      imaginary = 1'((term - 4) % 2);
    end
    return {p, q, imaginary};
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int count_bits(int value);
    int bits = 1;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  // Each partial product row is sign-extended by inverting its sign bit, 2^16 at its own weight, and the sum
  // of those bits is taken off once in a constant row.
  function automatic logic [WIDTH-1:0] booth_bias();
    logic [WIDTH-1:0] bias = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bias = bias - (WIDTH'(2) << (16 + 2 * digit));
    end
    return bias;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int STEP_BITS = count_bits(STEPS);
  localparam logic [WIDTH-1:0] BOOTH_BIAS = booth_bias();

  // PIXEL REGISTER
  logic        pixel_clk;
  logic [15:0] sample_i [4];
  logic [15:0] sample_q [4];
  logic        pixel_first;
  logic        pixel_final;
  logic [11:0] pixel_line_held;
  logic        line_first;

  ecf_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_mode),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    for (int b = 0; b < 4; b++) begin
      sample_i[b] <= pixel_data[32*b+16 +: 16];
      sample_q[b] <= pixel_data[32*b +: 16];
    end
    pixel_first <= line_first;
    pixel_final <= pixel_last;
    if (pixel_last) begin
      pixel_line_held <= pixel_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first <= 1'b1;
    end else if (pixel_valid) begin
      line_first <= pixel_last;
    end
  end

  // STEP COUNTER
  logic                 stepping;
  logic [STEP_BITS-1:0] step;
  logic                 step_final;

  assign step_final = (step == (STEP_BITS)'(STEPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (pixel_valid) begin
      stepping <= 1'b1;
      step <= '0;
    end else if (stepping) begin
      stepping <= !step_final;
      step <= step + 1'b1;
    end
  end

  // OPERAND SELECT
  logic        operand_clk;
  logic [15:0] operand_x1 [LANES];
  logic [15:0] operand_y1 [LANES];
  logic [15:0] operand_x2 [LANES];
  logic [15:0] operand_y2 [LANES];
  logic        operand_subtract [LANES];
  logic        a_valid;
  logic        a_first;
  logic        a_done;

  ecf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] plan;
      logic [1:0] p;
      logic [1:0] q;
      int term;
      term = slot_term(lane * STEPS + int'(step));
      plan = term_plan(term);
      p = plan[4:3];
      q = plan[2:1];
      operand_y1[lane] <= sample_i[q];
      operand_y2[lane] <= sample_q[q];
      operand_x1[lane] <= plan[0] ? sample_q[p] : sample_i[p];
      operand_x2[lane] <= plan[0] ? sample_i[p] : sample_q[p];
      operand_subtract[lane] <= plan[0];
    end
    a_first <= pixel_first;
    a_done <= pixel_final && step_final;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= stepping;
    end
  end

  // BOOTH PRODUCTS
  // Each lane forms x1 * y1 + x2 * y2, or x1 * y1 - x2 * y2, exactly and modulo 2^42, as one carry-save pair.
  // The subtraction negates every Booth digit of y2.
  logic [WIDTH-1:0] tree_sum [LANES];
  logic [WIDTH-1:0] tree_carry [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WIDTH-1:0] base_rows [ROWS];
    logic [WIDTH-1:0] negate_row [2];

    for (genvar product = 0; product < 2; product++) begin : g_product
      logic [15:0] x;
      logic [16:0] y;
      logic [DIGITS-1:0] negate;

      assign x = (product == 0) ? operand_x1[lane] : operand_x2[lane];
      assign y = (product == 0) ? {operand_y1[lane], 1'b0} : {operand_y2[lane], 1'b0};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] partial;

        assign one = y[2*digit+1] ^ y[2*digit];
        assign two = (y[2*digit+2] & !y[2*digit+1] & !y[2*digit]) | (!y[2*digit+2] & y[2*digit+1] & y[2*digit]);
        assign negate[digit] = y[2*digit+2] ^ ((product == 1) && operand_subtract[lane]);
        assign magnitude = one ? {x[15], x} : (two ? {x, 1'b0} : 17'd0);
        assign partial = magnitude ^ {17{negate[digit]}};
        assign base_rows[DIGITS*product+digit] = WIDTH'({!partial[16], partial[15:0]}) << (2 * digit);
      end

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_negate
        if (bit_index % 2 == 0 && bit_index / 2 < DIGITS) begin : g_set
          assign negate_row[product][bit_index] = negate[bit_index/2];
        end else begin : g_clear
          assign negate_row[product][bit_index] = 1'b0;
        end
      end
    end

    assign base_rows[2*DIGITS] = negate_row[0];
    assign base_rows[2*DIGITS+1] = negate_row[1];
    assign base_rows[2*DIGITS+2] = BOOTH_BIAS;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int GROUPS = COUNT / 3;
      logic [WIDTH-1:0] rows_in [ROWS];
      logic [WIDTH-1:0] rows_out [ROWS];

      if (level == 0) begin : g_first
        assign rows_in = base_rows;
      end else begin : g_next
        assign rows_in = g_level[level-1].rows_out;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = rows_in[3*group];
        assign b = rows_in[3*group+1];
        assign c = rows_in[3*group+2];
        assign rows_out[2*group] = a ^ b ^ c;
        assign rows_out[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
        assign rows_out[2*GROUPS+rest-3*GROUPS] = rows_in[rest];
      end

      for (genvar unused = COUNT - GROUPS; unused < ROWS; unused++) begin : g_unused
        assign rows_out[unused] = '0;
      end
    end

    assign tree_sum[lane] = g_level[LEVELS-1].rows_out[0];
    assign tree_carry[lane] = g_level[LEVELS-1].rows_out[1];
  end

  // CARRY-SAVE REGISTER
  logic             product_clk;
  logic [WIDTH-1:0] product_sum [LANES];
  logic [WIDTH-1:0] product_carry [LANES];
  logic             b_valid;
  logic             b_first;
  logic             b_done;

  ecf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_sum[lane] <= tree_sum[lane];
      product_carry[lane] <= tree_carry[lane];
    end
    b_first <= a_first;
    b_done <= a_done;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // ACCUMULATOR RINGS
  // Every step rotates a lane's accumulators by one place and writes the new sum at the tail, so after the
  // STEPS steps of a pixel each accumulator is back in its own place. The first pixel of a line adds to zero.
  logic             ring_clk;
  logic [WIDTH-1:0] ring [LANES][STEPS];

  ecf_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;

    assign head = b_first ? '0 : ring[lane][0];
    assign partial_sum = head ^ product_sum[lane] ^ product_carry[lane];
    assign partial_carry = ((head & product_sum[lane]) | (head & product_carry[lane]) |
                            (product_sum[lane] & product_carry[lane])) << 1;

    always_ff @(posedge ring_clk) begin
      for (int place = 0; place < STEPS - 1; place++) begin
        ring[lane][place] <= ring[lane][place+1];
      end
      ring[lane][STEPS-1] <= partial_sum + partial_carry;
    end
  end

  // LINE SUMS
  logic             sum_load;
  logic             sum_clk;
  logic [WIDTH-1:0] sum_held [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sum_load <= b_valid && b_done;
      sum_valid <= sum_load;
    end
  end

  ecf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int term = 0; term < 16; term++) begin
      sum_held[term] <= ring[term_slot(term) / STEPS][term_slot(term) % STEPS];
    end
    sum_line <= pixel_line_held;
  end

  for (genvar term = 0; term < 16; term++) begin : g_sum_data
    assign sum_data[WIDTH*term +: WIDTH] = sum_held[term];
  end

endmodule
