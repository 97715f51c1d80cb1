// Eigenvector register sets, projection of the center line and residual power.
module ecf_project #(
  parameter int CYCLES_PER_PIXEL = 8,        // 8 to 10
  parameter int FLOW_DEPTH = 6               // words of the flow output queue
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_rank2,
  input  logic [4:0]  cfg_flow_shift,
  input  logic        eig_valid,
  input  logic [31:0] eig_data,
  output logic        eig_ready,
  output logic        eig_arrived,           // last beat of a set taken
  output logic        read_request,
  output logic [1:0]  read_buffer,
  output logic [7:0]  read_pixel,
  input  logic        read_valid,
  input  logic        read_word,
  input  logic [63:0] read_data,
  output logic        release_valid,         // last pixel has finished with its eigenvectors
  output logic [1:0]  release_buffer,
  output logic        word_valid,
  output logic [15:0] word_data,
  input  logic        word_taken
);

  // Every phase has 32 products per pixel at rank 2 (8 for the power), so
  // CYCLES_PER_PIXEL from 8 to 10 gives four, four and one multipliers, each
  // busy for 8 steps of a pixel slot.
  localparam int DOT_MULTIPLIERS = (32 + CYCLES_PER_PIXEL - 1) / CYCLES_PER_PIXEL;
  localparam int RESIDUAL_MULTIPLIERS = (32 + CYCLES_PER_PIXEL - 1) / CYCLES_PER_PIXEL;
  localparam logic [3:0] SLOT_LAST = 4'(CYCLES_PER_PIXEL - 1);
  localparam logic [34:0] DOT_ROUND = 35'd16384;

  // Clock gate indices
  localparam int GATE_X_LOW = 0;
  localparam int GATE_X_HIGH = 1;
  localparam int GATE_X_RESIDUAL = 2;
  localparam int GATE_X_LATE = 3;
  localparam int GATE_DOT_OPERAND = 4;
  localparam int GATE_DOT_PRODUCT = 5;
  localparam int GATE_DOT_SUM = 6;
  localparam int GATE_COEFFICIENT = 7;
  localparam int GATE_RESIDUAL_OPERAND = 8;
  localparam int GATE_RESIDUAL_PRODUCT = 9;
  localparam int GATE_RESIDUAL_SUM = 10;
  localparam int GATE_RESIDUAL_SHIFT = 11;
  localparam int GATE_POWER_PRODUCT = 12;
  localparam int GATE_POWER_SUM = 13;
  localparam int GATE_POWER_TOTAL = 14;
  localparam int GATE_WORD = 15;
  localparam int GATES = 16;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  // Eigenvector link
  logic        eig_pin_valid;
  logic [31:0] eig_pin_data;
  logic [2:0]  eig_beat;
  logic        eig_set;
  logic [15:0] eig_gate_enable;
  logic [15:0] eig_clk;
  logic [31:0] eigvec [2][8];                // beats 0..3 are v1, 4..7 are v2

  // Projection control
  logic        reading;
  logic        read_set;
  logic [1:0]  center_buffer;
  logic        center_set;
  logic [1:0]  sets_ready;
  logic        start;
  logic        issue;
  logic [3:0]  slot_count;
  logic        slot_open;
  logic [3:0]  reserved;

  // Pixel tags
  logic        read_tag_set;
  logic        read_tag_last;
  logic [1:0]  read_tag_buffer;
  logic        dot_tag_set;
  logic        dot_tag_last;
  logic [1:0]  dot_tag_buffer;
  logic        hold_tag_set;
  logic        hold_tag_last;
  logic [1:0]  hold_tag_buffer;
  logic        residual_tag_set;
  logic        residual_tag_last;
  logic [1:0]  residual_tag_buffer;

  // Pixel samples
  logic        x_low_load;
  logic        x_high_load;
  logic [63:0] x_low;
  logic [63:0] x_high;
  logic [127:0] x_pixel;
  logic [127:0] x_residual;
  logic [15:0] x_late [4];                   // imaginary parts for the second half of the residual

  // Dot products c = V^H x
  logic        dot_select_active;
  logic [2:0]  dot_select_step;
  logic        dot_multiply_active;
  logic [2:0]  dot_multiply_step;
  logic        dot_accumulate_active;
  logic [2:0]  dot_accumulate_step;
  logic        dot_load;
  logic [1:0]  dot_element;
  logic [31:0] dot_x;
  logic [31:0] dot_v1;
  logic [31:0] dot_v2;
  logic signed [15:0] dot_operand_v1;
  logic signed [15:0] dot_operand_v2;
  logic signed [15:0] dot_operand_x_even;
  logic signed [15:0] dot_operand_x_odd;
  logic        dot_operand_odd;
  logic [DOT_MULTIPLIERS-1:0][34:0] dot_row_sum;
  logic [DOT_MULTIPLIERS-1:0][34:0] dot_row_carry;
  logic [34:0] dot_product_sum [DOT_MULTIPLIERS];
  logic [34:0] dot_product_carry [DOT_MULTIPLIERS];
  logic [DOT_MULTIPLIERS-1:0][34:0] dot_total;
  logic signed [19:0] coefficient [4];       // Re c1, Im c1, Re c2, Im c2

  // Residual y = x - V c
  logic        residual_select_active;
  logic [2:0]  residual_select_step;
  logic        residual_multiply_active;
  logic [2:0]  residual_multiply_step;
  logic        residual_accumulate_active;
  logic [2:0]  residual_accumulate_step;
  logic        residual_real_load;
  logic        residual_imag_load;
  logic [1:0]  residual_coefficient_index;
  logic signed [15:0] residual_operand_v [RESIDUAL_MULTIPLIERS];
  logic signed [19:0] residual_operand_c;
  logic        residual_operand_add;
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_row_sum;
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_row_carry;
  logic [37:0] residual_product_sum [RESIDUAL_MULTIPLIERS];
  logic [37:0] residual_product_carry [RESIDUAL_MULTIPLIERS];
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_start_real;
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_start_imag;
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_start;
  logic [RESIDUAL_MULTIPLIERS-1:0][37:0] residual_total;
  logic [17:0] residual_value [RESIDUAL_MULTIPLIERS];
  logic signed [17:0] residual_shift [4];

  // Residual power
  logic        power_multiply_active;
  logic [2:0]  power_multiply_step;
  logic        power_accumulate_active;
  logic [2:0]  power_accumulate_step;
  logic        power_done;
  logic        power_ready;
  logic [37:0] power_row_sum;
  logic [37:0] power_row_carry;
  logic [37:0] power_product_sum;
  logic [37:0] power_product_carry;
  logic [37:0] power_sum;
  logic [37:0] power_total;
  logic [37:0] power_shifted;

  // CLOCK GATES
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    ecf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[gate]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk[gate])
    );
  end

  // EIGENVECTOR LINK
  // eig_ready stays high out of reset, so every beat with eig_valid is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eig_ready <= 1'b0;
      eig_pin_valid <= 1'b0;
      eig_beat <= 3'd0;
      eig_set <= 1'b0;
      eig_arrived <= 1'b0;
    end else begin
      eig_ready <= 1'b1;
      eig_pin_valid <= eig_valid;
      eig_arrived <= eig_pin_valid & (eig_beat == 3'd7);
      if (eig_pin_valid) begin
        eig_beat <= eig_beat + 3'd1;
        if (eig_beat == 3'd7) begin
          eig_set <= ~eig_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    eig_pin_data <= eig_data;
  end

  // EIGENVECTOR REGISTER SETS
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      assign eig_gate_enable[8*set+beat] = eig_pin_valid & (eig_set == 1'(set)) & (eig_beat == 3'(beat));

      ecf_clock_gate u_gate (
        .clk         (clk),
        .enable      (eig_gate_enable[8*set+beat]),
        .test_enable (test_mode),
        .gated_clk   (eig_clk[8*set+beat])
      );

      logic [31:0] element;

      always_ff @(posedge eig_clk[8*set+beat]) begin
        element <= eig_pin_data;
      end

      assign eigvec[set][beat] = element;
    end
  end

  // PROJECTION CONTROL
  // A center starts once its eigenvectors are in and the previous center has
  // issued its last read. A pixel is issued only when the flow queue has room
  // for it, so the datapath below never stalls.
  assign slot_open = (slot_count == SLOT_LAST);
  assign start = ~reading & (sets_ready != 2'd0);
  assign issue = reading & slot_open & (reserved < 4'(FLOW_DEPTH));
  assign read_request = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_pixel <= 8'd0;
      read_buffer <= 2'd0;
      read_set <= 1'b0;
      center_buffer <= 2'd2;
      center_set <= 1'b0;
      sets_ready <= 2'd0;
      slot_count <= SLOT_LAST;
      reserved <= 4'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_pixel <= 8'd0;
        read_buffer <= center_buffer;
        read_set <= center_set;
        center_buffer <= center_buffer + 2'd1;
        center_set <= ~center_set;
      end else if (issue) begin
        read_pixel <= read_pixel + 8'd1;
        if (read_pixel == 8'd255) begin
          reading <= 1'b0;
        end
      end
      sets_ready <= sets_ready + {1'b0, eig_arrived} - {1'b0, start};
      if (issue) begin
        slot_count <= 4'd0;
      end else if (!slot_open) begin
        slot_count <= slot_count + 4'd1;
      end
      reserved <= reserved + {3'd0, issue} - {3'd0, word_taken};
    end
  end

  // PIXEL TAGS
  // The dot tag is handed on through a hold register because the next pixel
  // takes the dot stage before this one reaches the residual stage.
  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag_set <= read_set;
      read_tag_last <= (read_pixel == 8'd255);
      read_tag_buffer <= read_buffer;
    end
    if (x_high_load) begin
      dot_tag_set <= read_tag_set;
      dot_tag_last <= read_tag_last;
      dot_tag_buffer <= read_tag_buffer;
    end
    if (dot_select_active && dot_select_step == 3'd7) begin
      hold_tag_set <= dot_tag_set;
      hold_tag_last <= dot_tag_last;
      hold_tag_buffer <= dot_tag_buffer;
    end
    if (dot_load) begin
      residual_tag_set <= hold_tag_set;
      residual_tag_last <= hold_tag_last;
      residual_tag_buffer <= hold_tag_buffer;
    end
  end

  // PIXEL SAMPLES
  // The second copy is taken before the next pixel arrives, and its imaginary
  // parts are copied once more because the residual needs them 4 steps later.
  assign x_low_load = read_valid & ~read_word;
  assign x_high_load = read_valid & read_word;
  assign x_pixel = {x_high, x_low};

  assign gate_enable[GATE_X_LOW] = x_low_load;
  assign gate_enable[GATE_X_HIGH] = x_high_load;
  assign gate_enable[GATE_X_RESIDUAL] = dot_select_active & (dot_select_step == 3'd6);
  assign gate_enable[GATE_X_LATE] = residual_select_active & (residual_select_step == 3'd3);

  always_ff @(posedge gated_clk[GATE_X_LOW]) begin
    x_low <= read_data;
  end

  always_ff @(posedge gated_clk[GATE_X_HIGH]) begin
    x_high <= read_data;
  end

  always_ff @(posedge gated_clk[GATE_X_RESIDUAL]) begin
    x_residual <= x_pixel;
  end

  always_ff @(posedge gated_clk[GATE_X_LATE]) begin
    for (int element = 0; element < 4; element++) begin
      x_late[element] <= x_residual[32*element +: 16];
    end
  end

  // DOT PRODUCT SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_select_active <= 1'b0;
      dot_select_step <= 3'd0;
      dot_multiply_active <= 1'b0;
      dot_multiply_step <= 3'd0;
      dot_accumulate_active <= 1'b0;
      dot_accumulate_step <= 3'd0;
      dot_load <= 1'b0;
    end else begin
      if (x_high_load) begin
        dot_select_active <= 1'b1;
        dot_select_step <= 3'd0;
      end else if (dot_select_active) begin
        dot_select_step <= dot_select_step + 3'd1;
        if (dot_select_step == 3'd7) begin
          dot_select_active <= 1'b0;
        end
      end
      dot_multiply_active <= dot_select_active;
      dot_multiply_step <= dot_select_step;
      dot_accumulate_active <= dot_multiply_active;
      dot_accumulate_step <= dot_multiply_step;
      dot_load <= dot_accumulate_active & (dot_accumulate_step == 3'd7);
    end
  end

  // DOT PRODUCT OPERANDS
  // Multipliers 0 to 3 build Re c1, Im c1, Re c2 and Im c2. Step 2i takes the
  // real parts of element i and step 2i+1 the imaginary parts.
  assign dot_element = dot_select_step[2:1];
  assign dot_x = x_pixel[32*dot_element +: 32];
  assign dot_v1 = eigvec[dot_tag_set][{1'b0, dot_element}];
  assign dot_v2 = eigvec[dot_tag_set][{1'b1, dot_element}];

  assign gate_enable[GATE_DOT_OPERAND] = dot_select_active;

  always_ff @(posedge gated_clk[GATE_DOT_OPERAND]) begin
    dot_operand_odd <= dot_select_step[0];
    if (dot_select_step[0]) begin
      dot_operand_v1 <= dot_v1[15:0];
      dot_operand_v2 <= dot_v2[15:0];
      dot_operand_x_even <= dot_x[15:0];
      dot_operand_x_odd <= dot_x[31:16];
    end else begin
      dot_operand_v1 <= dot_v1[31:16];
      dot_operand_v2 <= dot_v2[31:16];
      dot_operand_x_even <= dot_x[31:16];
      dot_operand_x_odd <= dot_x[15:0];
    end
  end

  // DOT PRODUCT MULTIPLIERS
  // The products leave as carry-save rows, so a carry runs only in the sums.
  // Odd multipliers negate their products in odd steps, which gives the minus
  // sign of Im c.
  for (genvar lane = 0; lane < DOT_MULTIPLIERS; lane++) begin : g_dot
    logic signed [15:0] operand_v;
    logic signed [15:0] operand_x;
    logic               negate;

    assign operand_v = (lane < 2) ? dot_operand_v1 : dot_operand_v2;
    assign operand_x = (lane % 2 == 0) ? dot_operand_x_even : dot_operand_x_odd;
    assign negate = (lane % 2 == 1) & dot_operand_odd;

    ecf_project_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16),
      .WIDTH   (35)
    ) u_multiplier (
      .multiplicand  (operand_v),
      .multiplier    (operand_x),
      .negate        (negate),
      .product_sum   (dot_row_sum[lane]),
      .product_carry (dot_row_carry[lane])
    );
  end

  assign gate_enable[GATE_DOT_PRODUCT] = dot_multiply_active;

  always_ff @(posedge gated_clk[GATE_DOT_PRODUCT]) begin
    for (int lane = 0; lane < DOT_MULTIPLIERS; lane++) begin
      dot_product_sum[lane] <= dot_row_sum[lane];
      dot_product_carry[lane] <= dot_row_carry[lane];
    end
  end

  // DOT PRODUCT SUMS
  // The sum starts from the rounding constant, so c = round15 of the sum is its
  // upper 20 bits. A 35-bit sum shifted by 15 always fits in 20 bits, so the
  // saturation to 20 bits never acts.
  assign gate_enable[GATE_DOT_SUM] = dot_accumulate_active;

  for (genvar lane = 0; lane < DOT_MULTIPLIERS; lane++) begin : g_dot_sum
    ecf_project_accumulator #(
      .WIDTH (35),
      .LOW   (18)
    ) u_sum (
      .clk          (gated_clk[GATE_DOT_SUM]),
      .restart      (dot_accumulate_step == 3'd0),
      .start_value  (DOT_ROUND),
      .addend_sum   (dot_product_sum[lane]),
      .addend_carry (dot_product_carry[lane]),
      .total        (dot_total[lane])
    );
  end

  // Rank 1 zeroes c2, which removes v2 from the residual.
  assign gate_enable[GATE_COEFFICIENT] = dot_load;

  always_ff @(posedge gated_clk[GATE_COEFFICIENT]) begin
    coefficient[0] <= dot_total[0][34:15];
    coefficient[1] <= dot_total[1][34:15];
    coefficient[2] <= cfg_rank2 ? dot_total[2][34:15] : 20'sd0;
    coefficient[3] <= cfg_rank2 ? dot_total[3][34:15] : 20'sd0;
  end

  // RESIDUAL SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_select_active <= 1'b0;
      residual_select_step <= 3'd0;
      residual_multiply_active <= 1'b0;
      residual_multiply_step <= 3'd0;
      residual_accumulate_active <= 1'b0;
      residual_accumulate_step <= 3'd0;
      residual_real_load <= 1'b0;
      residual_imag_load <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (dot_load) begin
        residual_select_active <= 1'b1;
        residual_select_step <= 3'd0;
      end else if (residual_select_active) begin
        residual_select_step <= residual_select_step + 3'd1;
        if (residual_select_step == 3'd7) begin
          residual_select_active <= 1'b0;
        end
      end
      residual_multiply_active <= residual_select_active;
      residual_multiply_step <= residual_select_step;
      residual_accumulate_active <= residual_multiply_active;
      residual_accumulate_step <= residual_multiply_step;
      residual_real_load <= residual_accumulate_active & (residual_accumulate_step == 3'd3);
      residual_imag_load <= residual_accumulate_active & (residual_accumulate_step == 3'd7);
      // Step 7 of a center's last pixel is the last read of its eigenvectors.
      release_valid <= residual_select_active & (residual_select_step == 3'd7) & residual_tag_last;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= residual_tag_buffer;
  end

  // RESIDUAL OPERANDS
  // Multiplier m builds element m, the real part in steps 0 to 3 and the
  // imaginary part in steps 4 to 7, one term of v1 c1 + v2 c2 per step.
  // Steps 1 and 3 add their product and every other step takes it away.
  assign residual_coefficient_index = residual_select_step[2] ? {residual_select_step[1], ~residual_select_step[0]} : residual_select_step[1:0];

  assign gate_enable[GATE_RESIDUAL_OPERAND] = residual_select_active;

  always_ff @(posedge gated_clk[GATE_RESIDUAL_OPERAND]) begin
    residual_operand_c <= coefficient[residual_coefficient_index];
    residual_operand_add <= ~residual_select_step[2] & residual_select_step[0];
    for (int element = 0; element < RESIDUAL_MULTIPLIERS; element++) begin
      if (residual_select_step[0]) begin
        residual_operand_v[element] <= eigvec[residual_tag_set][{residual_select_step[1], 2'(element)}][15:0];
      end else begin
        residual_operand_v[element] <= eigvec[residual_tag_set][{residual_select_step[1], 2'(element)}][31:16];
      end
    end
  end

  // RESIDUAL MULTIPLIERS
  for (genvar element = 0; element < RESIDUAL_MULTIPLIERS; element++) begin : g_residual_product
    ecf_project_multiplier #(
      .A_WIDTH (20),
      .B_WIDTH (16),
      .WIDTH   (38)
    ) u_multiplier (
      .multiplicand  (residual_operand_c),
      .multiplier    (residual_operand_v[element]),
      .negate        (~residual_operand_add),
      .product_sum   (residual_row_sum[element]),
      .product_carry (residual_row_carry[element])
    );
  end

  assign gate_enable[GATE_RESIDUAL_PRODUCT] = residual_multiply_active;

  always_ff @(posedge gated_clk[GATE_RESIDUAL_PRODUCT]) begin
    for (int element = 0; element < RESIDUAL_MULTIPLIERS; element++) begin
      residual_product_sum[element] <= residual_row_sum[element];
      residual_product_carry[element] <= residual_row_carry[element];
    end
  end

  // RESIDUAL SUMS
  // The sum starts from x << 15 plus 2^14 - 1 and takes away the products, so
  // its upper bits are x - round15(V c) without a separate subtraction.
  assign gate_enable[GATE_RESIDUAL_SUM] = residual_accumulate_active;

  for (genvar element = 0; element < RESIDUAL_MULTIPLIERS; element++) begin : g_residual_sum
    assign residual_start_real[element] = {{7{x_residual[32*element+31]}}, x_residual[32*element+16 +: 16], 15'h3FFF};
    assign residual_start_imag[element] = {{7{x_late[element][15]}}, x_late[element], 15'h3FFF};
    assign residual_start[element] = residual_accumulate_step[2] ? residual_start_imag[element] : residual_start_real[element];

    ecf_project_accumulator #(
      .WIDTH (38),
      .LOW   (19)
    ) u_sum (
      .clk          (gated_clk[GATE_RESIDUAL_SUM]),
      .restart      (residual_accumulate_step[1:0] == 2'd0),
      .start_value  (residual_start[element]),
      .addend_sum   (residual_product_sum[element]),
      .addend_carry (residual_product_carry[element]),
      .total        (residual_total[element])
    );

    // Saturation to 18 bits
    logic [5:0] top;

    assign top = residual_total[element][37:32];
    assign residual_value[element] = (top == 6'b000000 || top == 6'b111111) ? residual_total[element][32:15] :
                                     top[5] ? 18'h20000 : 18'h1FFFF;
  end

  // The four parts leave one per cycle towards the squarer, real parts first.
  assign gate_enable[GATE_RESIDUAL_SHIFT] = residual_real_load | residual_imag_load | power_multiply_active;

  always_ff @(posedge gated_clk[GATE_RESIDUAL_SHIFT]) begin
    for (int element = 0; element < 4; element++) begin
      if (residual_real_load || residual_imag_load) begin
        residual_shift[element] <= residual_value[element];
      end else if (element < 3) begin
        residual_shift[element] <= residual_shift[element+1];
      end
    end
  end

  // POWER SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_multiply_active <= 1'b0;
      power_multiply_step <= 3'd0;
      power_accumulate_active <= 1'b0;
      power_accumulate_step <= 3'd0;
      power_done <= 1'b0;
      power_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (residual_real_load) begin
        power_multiply_active <= 1'b1;
        power_multiply_step <= 3'd0;
      end else if (power_multiply_active) begin
        power_multiply_step <= power_multiply_step + 3'd1;
        if (power_multiply_step == 3'd7) begin
          power_multiply_active <= 1'b0;
        end
      end
      power_accumulate_active <= power_multiply_active;
      power_accumulate_step <= power_multiply_step;
      power_done <= power_accumulate_active & (power_accumulate_step == 3'd7);
      power_ready <= power_done;
      word_valid <= power_ready;
    end
  end

  // POWER SQUARER AND SUM
  ecf_project_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (38)
  ) u_squarer (
    .multiplicand  (residual_shift[0]),
    .multiplier    (residual_shift[0]),
    .negate        (1'b0),
    .product_sum   (power_row_sum),
    .product_carry (power_row_carry)
  );

  assign gate_enable[GATE_POWER_PRODUCT] = power_multiply_active;

  always_ff @(posedge gated_clk[GATE_POWER_PRODUCT]) begin
    power_product_sum <= power_row_sum;
    power_product_carry <= power_row_carry;
  end

  assign gate_enable[GATE_POWER_SUM] = power_accumulate_active;

  ecf_project_accumulator #(
    .WIDTH (38),
    .LOW   (19)
  ) u_power_sum (
    .clk          (gated_clk[GATE_POWER_SUM]),
    .restart      (power_accumulate_step == 3'd0),
    .start_value  (38'd0),
    .addend_sum   (power_product_sum),
    .addend_carry (power_product_carry),
    .total        (power_sum)
  );

  // The resolved sum gets a register of its own so that the last carry and the
  // shift do not share a cycle.
  assign gate_enable[GATE_POWER_TOTAL] = power_done;

  always_ff @(posedge gated_clk[GATE_POWER_TOTAL]) begin
    power_total <= power_sum;
  end

  // FLOW WORD
  assign power_shifted = power_total >> cfg_flow_shift;

  assign gate_enable[GATE_WORD] = power_ready;

  always_ff @(posedge gated_clk[GATE_WORD]) begin
    if (power_shifted[37:16] != 22'd0) begin
      word_data <= 16'hFFFF;
    end else begin
      word_data <= power_shifted[15:0];
    end
  end

endmodule
