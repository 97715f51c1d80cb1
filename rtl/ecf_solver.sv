// Shared eigen solver: three sweeps of complex Jacobi rotations on one band's covariance at a time.
module ecf_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   cov_valid,
  input  logic [127:0] cov_data,
  output logic [3:0]   cov_ready,
  output logic [3:0]   eig_valid,
  output logic [127:0] eig_data,
  input  logic [3:0]   eig_ready,
  output logic [15:0]  solve_max
);

  localparam int TAG_BITS = 9;    // suppress, step kind, slot
  localparam int LAST_SLOT = 44;
  localparam int LAST_STEP = 8;
  localparam int DRAIN_STEP = 9;
  localparam logic [29:0] A_ROUND = 30'd4;
  localparam logic [29:0] V_ROUND = 30'd16;

  typedef enum logic [1:0] {IDLE, RUN, OUTPUT} state_t;

  // ENTRY AND PAIR TABLES
  // Off-diagonal entries are numbered 0:a01 1:a02 2:a03 3:a12 4:a13 5:a23. Roles are
  // 0:m11 1:m12 2:m21 3:m22 of the cross block of the step.
  function automatic logic [2:0] pivot_entry(input logic [1:0] kind, input logic second);
    case (kind)
      2'd0: return second ? 3'd5 : 3'd0;
      2'd1: return second ? 3'd4 : 3'd1;
      default: return second ? 3'd3 : 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] role_entry(input logic [1:0] kind, input logic [1:0] role);
    case (kind)
      2'd0: return 3'(role + 2'd1);
      2'd1: return (role == 2'd0) ? 3'd0 : (role == 2'd1) ? 3'd2 : (role == 2'd2) ? 3'd3 : 3'd5;
      default: return (role == 2'd0) ? 3'd0 : (role == 2'd1) ? 3'd1 : (role == 2'd2) ? 3'd4 : 3'd5;
    endcase
  endfunction

  function automatic logic role_conjugated(input logic [1:0] kind, input logic [1:0] role);
    return (kind == 2'd1 && role == 2'd2) || (kind == 2'd2 && role[1]);
  endfunction

  function automatic logic [1:0] pair_first(input logic [1:0] kind, input logic second);
    case (kind)
      2'd0: return second ? 2'd2 : 2'd0;
      default: return second ? 2'd1 : 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] pair_second(input logic [1:0] kind, input logic second);
    case (kind)
      2'd0: return second ? 2'd3 : 2'd1;
      2'd1: return second ? 2'd3 : 2'd2;
      default: return second ? 2'd2 : 2'd3;
    endcase
  endfunction

  // Phase columns of a row in issue order: first the two columns that the first rotation of the
  // previous step wrote, so that the row never waits for its last two real rotations.
  function automatic logic [1:0] phase_column(input logic [1:0] kind, input logic [1:0] order);
    case (kind)
      2'd0: return (order == 2'd0) ? 2'd0 : (order == 2'd1) ? 2'd1 : (order == 2'd2) ? 2'd3 : 2'd2;
      2'd1: return (order == 2'd0) ? 2'd0 : (order == 2'd1) ? 2'd2 : (order == 2'd2) ? 2'd1 : 2'd3;
      default: return (order == 2'd0) ? 2'd0 : (order == 2'd1) ? 2'd3 : (order == 2'd2) ? 2'd2 : 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] slot_role(input logic [5:0] slot);
    case (slot)
      6'd2: return 2'd0;
      6'd3: return 2'd3;
      6'd4: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [29:0] saturate_29(input logic [30:0] value);
    if ($signed(value) > 31'sd268435455) begin
      return 30'd268435455;
    end else if ($signed(value) < -31'sd268435456) begin
      return -30'sd268435456;
    end
    return value[29:0];
  endfunction

  function automatic logic [26:0] saturate_27(input logic [30:0] value);
    if ($signed(value) > 31'sd67108863) begin
      return 27'd67108863;
    end else if ($signed(value) < -31'sd67108864) begin
      return -27'sd67108864;
    end
    return value[26:0];
  endfunction

  function automatic logic [23:0] saturate_24(input logic [29:0] value);
    if ($signed(value) > 30'sd8388607) begin
      return 24'd8388607;
    end else if ($signed(value) < -30'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] output_element(input logic [23:0] value);
    logic [24:0] rounded;
    rounded = {value[23], value} + 25'd64;
    if ($signed(rounded[24:7]) > 18'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(rounded[24:7]) < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[22:7];
  endfunction

  function automatic logic [29:0] positive(input logic [29:0] value);
    return value[29] ? 30'd0 : value;
  endfunction

  function automatic logic [1:0] largest(input logic [26:0] d0, input logic [26:0] d1,
                                         input logic [26:0] d2, input logic [26:0] d3,
                                         input logic [3:0] allowed);
    logic [26:0] values [0:3];
    logic [1:0]  best;
    logic        found;
    values[0] = d0;
    values[1] = d1;
    values[2] = d2;
    values[3] = d3;
    best = 2'd0;
    found = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (allowed[index] && (!found || $signed(values[index]) > $signed(values[best]))) begin
        best = 2'(index);
        found = 1'b1;
      end
    end
    return best;
  endfunction

  // DECLARATIONS
  state_t      state;
  logic [3:0]  step;
  logic [5:0]  slot;
  logic        slot_started;
  logic [1:0]  kind;
  logic [3:0]  normalize_count;
  logic        normalizing;
  logic [1:0]  band;
  logic        start;

  logic [26:0] diagonal [0:3];
  logic [26:0] off_re [0:5];
  logic [26:0] off_im [0:5];
  logic [23:0] v_re [0:15];
  logic [23:0] v_im [0:15];

  logic        decode_valid;
  logic [5:0]  decode_slot;
  logic [1:0]  decode_kind;
  logic [3:0]  decode_step;
  logic [2:0]  decode_class;
  logic [2:0]  decode_entry;
  logic [1:0]  decode_role;
  logic        decode_conjugated;
  logic        decode_second;
  logic        decode_negative;
  logic        decode_part;
  logic [3:0]  decode_index_x;
  logic [3:0]  decode_index_y;
  logic [29:0] angle_x_first;
  logic [29:0] angle_x_second;
  logic [29:0] angle_y_first;
  logic [29:0] angle_y_second;
  logic        zero_first;
  logic        zero_second;
  logic        half_first;
  logic        half_second;
  logic [29:0] rho_first;
  logic [29:0] rho_second;
  logic [27:0] total_first;
  logic [27:0] total_second;
  logic [27:0] spread_first;
  logic [27:0] spread_second;
  logic        positive_first;
  logic        positive_second;

  logic [29:0] butterfly_p [0:1];
  logic [29:0] butterfly_q [0:1];
  logic [29:0] butterfly_g [0:1];
  logic [29:0] butterfly_h [0:1];
  logic [29:0] hold_x;
  logic [29:0] hold_y;

  logic                issue_valid;
  logic [29:0]         issue_x_raw;
  logic [26:0]         issue_pivot_re;
  logic [26:0]         issue_pivot_im;
  logic [29:0]         issue_y_raw;
  logic [1:0]          issue_quarter;
  logic [29:0]         issue_x;
  logic [29:0]         issue_y;
  logic                issue_leader;
  logic                issue_sign;
  logic [1:0]          issue_code;
  logic [2:0]          issue_source_a;
  logic                issue_negate_a;
  logic [2:0]          issue_source_b;
  logic                issue_negate_b;
  logic                issue_suppress;
  logic [TAG_BITS-1:0] issue_tag;
  logic [TAG_BITS-1:0] last_tag;
  logic [29:0]         last_constant_x;
  logic [29:0]         last_constant_y;
  logic                result_valid;
  logic [29:0]         result_x;
  logic [29:0]         result_y;
  logic [TAG_BITS-1:0] result_tag;

  logic        staged_full;
  logic [1:0]  staged_band;
  logic        staged_last_beat;
  logic signed [5:0] staged_shift;
  logic        staged_clear;
  logic [3:0]  read_index_a;
  logic [3:0]  read_index_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [26:0] normalized_a;
  logic [26:0] normalized_b;

  logic [1:0]  select_first;
  logic [1:0]  select_second;
  logic [3:0]  out_count;
  logic        out_valid;
  logic        out_advance;
  logic [31:0] out_word;
  logic [23:0] fetch_re;
  logic [23:0] fetch_im;
  logic        last_beat_taken;
  logic [15:0] staged_time;
  logic [15:0] active_time;

  // INTAKE
  ecf_solver_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cov_valid        (cov_valid),
    .cov_data         (cov_data),
    .cov_ready        (cov_ready),
    .load_allowed     (state == IDLE || state == OUTPUT || (state == RUN && step == 4'(DRAIN_STEP) && slot >= 6'd6)),
    .staged_full      (staged_full),
    .staged_band      (staged_band),
    .staged_last_beat (staged_last_beat),
    .staged_shift     (staged_shift),
    .staged_clear     (staged_clear),
    .release_staging  (normalizing && normalize_count == 4'd7),
    .read_index_a     (read_index_a),
    .read_index_b     (read_index_b),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b)
  );

  // CONTROL
  assign start = state == IDLE && staged_full;
  assign kind = (step < 4'd3) ? step[1:0] : (step < 4'd6) ? 2'(step - 4'd3) : 2'(step - 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      slot <= 6'd0;
      slot_started <= 1'b0;
      normalize_count <= 4'd0;
      normalizing <= 1'b0;
      band <= 2'd0;
    end else begin
      if (start) begin
        state <= RUN;
        step <= 4'd0;
        slot <= 6'd0;
        slot_started <= 1'b0;
        normalize_count <= 4'd0;
        normalizing <= 1'b1;
        band <= staged_band;
      end
      if (normalizing) begin
        normalize_count <= normalize_count + 4'd1;
        if (normalize_count == 4'd7) begin
          normalizing <= 1'b0;
        end
      end
      if (state == RUN) begin
        // Slot 0 of the first step comes one cycle after the first normalized entry.
        slot_started <= 1'b1;
        if (slot_started) begin
          if (slot == 6'(LAST_SLOT)) begin
            slot <= 6'd0;
            step <= step + 4'd1;
          end else begin
            slot <= slot + 6'd1;
          end
          if (step == 4'(DRAIN_STEP) && slot == 6'd16) begin
            state <= OUTPUT;
          end
        end
      end
      if (state == OUTPUT && last_beat_taken) begin
        state <= IDLE;
      end
    end
  end

  // NORMALIZATION
  // Entries are loaded in the order in which the first step reads them.
  always_comb begin
    case (normalize_count)
      4'd0: begin
        read_index_a = 4'd4;
        read_index_b = 4'd5;
      end
      4'd1: begin
        read_index_a = 4'd14;
        read_index_b = 4'd15;
      end
      4'd2: begin
        read_index_a = 4'd6;
        read_index_b = 4'd7;
      end
      4'd3: begin
        read_index_a = 4'd12;
        read_index_b = 4'd13;
      end
      4'd4: begin
        read_index_a = 4'd8;
        read_index_b = 4'd9;
      end
      4'd5: begin
        read_index_a = 4'd10;
        read_index_b = 4'd11;
      end
      4'd6: begin
        read_index_a = 4'd0;
        read_index_b = 4'd1;
      end
      default: begin
        read_index_a = 4'd2;
        read_index_b = 4'd3;
      end
    endcase
  end

  ecf_solver_shift u_shift_a (
    .value   (read_data_a),
    .shift   (staged_shift),
    .clear   (staged_clear),
    .result  (normalized_a)
  );

  ecf_solver_shift u_shift_b (
    .value   (read_data_b),
    .shift   (staged_shift),
    .clear   (staged_clear),
    .result  (normalized_b)
  );

  // DECODE
  // Operation classes by slot: 0 phase vectoring, 1 cross-block phase, 2 eigenvector phase,
  // 3 angle vectoring, 4 two-sided rotation, 5 eigenvector rotation. The fields are decoded one
  // cycle ahead of the issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_slot <= 6'd0;
      decode_kind <= 2'd0;
      decode_step <= 4'd0;
    end else begin
      decode_valid <= state == RUN && slot_started && step <= 4'(LAST_STEP) && slot != 6'(LAST_SLOT);
      decode_slot <= slot;
      decode_kind <= kind;
      decode_step <= (state == RUN && slot_started) ? step : 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] row;
    logic [1:0] column;
    logic       second;

    decode_class <= 3'd5;
    decode_entry <= 3'd0;
    decode_role <= 2'd0;
    decode_conjugated <= 1'b0;
    decode_second <= 1'b0;
    decode_negative <= 1'b0;
    decode_part <= slot[0];
    decode_index_x <= 4'd0;
    decode_index_y <= 4'd0;
    if (slot <= 6'd1) begin
      decode_class <= 3'd0;
      decode_entry <= pivot_entry(kind, slot[0]);
      decode_second <= slot[0];
    end else if (slot <= 6'd5) begin
      decode_class <= 3'd1;
      decode_role <= slot_role(slot);
      decode_entry <= role_entry(kind, slot_role(slot));
      decode_conjugated <= role_conjugated(kind, slot_role(slot));
    end else if (slot <= 6'd21) begin
      // +phi/2 on the first column of a pair, -phi/2 on the second
      row = 2'((slot - 6'd6) >> 2);
      column = phase_column(kind, slot[1:0] - 2'd2);
      second = column != 2'd0 && column != pair_second(kind, 1'b0);
      decode_class <= 3'd2;
      decode_second <= second;
      decode_negative <= column == pair_second(kind, second);
      decode_index_x <= {row, column};
    end else if (slot <= 6'd23) begin
      decode_class <= 3'd3;
      decode_second <= slot[0];
    end else if (slot <= 6'd27) begin
      decode_class <= 3'd4;
      decode_part <= slot[1];
    end else begin
      row = 2'((slot - 6'd28) >> 2);
      decode_class <= 3'd5;
      decode_second <= slot[1];
      decode_index_x <= {row, pair_first(kind, slot[1])};
      decode_index_y <= {row, pair_second(kind, slot[1])};
    end
  end

  // ISSUE
  always_comb begin
    issue_valid = decode_valid;
    issue_x_raw = 30'd0;
    issue_y_raw = 30'd0;
    issue_quarter = 2'd0;
    issue_leader = 1'b0;
    issue_code = 2'd0;
    issue_source_a = 3'd4;
    issue_negate_a = 1'b0;
    issue_source_b = 3'd4;
    issue_negate_b = 1'b0;
    issue_suppress = 1'b0;

    case (decode_class)
      3'd0: begin
        // phase vectoring of a pivot
        issue_x_raw = {{1{off_re[decode_entry][26]}}, off_re[decode_entry], 2'b00};
        issue_y_raw = {{1{off_im[decode_entry][26]}}, off_im[decode_entry], 2'b00};
        issue_quarter = issue_x_raw[29] ? 2'd2 : 2'd0;
        issue_leader = 1'b1;
        issue_code = {1'b0, decode_second};
      end
      3'd1: begin
        // phase of the cross block, in the stored frame
        issue_x_raw = {{1{off_re[decode_entry][26]}}, off_re[decode_entry], 2'b00};
        issue_y_raw = {{1{off_im[decode_entry][26]}}, off_im[decode_entry], 2'b00};
        case (decode_role)
          2'd0: begin
            issue_source_a = 3'd1;
            issue_source_b = 3'd0;
            issue_negate_b = 1'b1;
            issue_quarter = {1'b0, half_second} - {1'b0, half_first};
          end
          2'd1: begin
            issue_source_a = 3'd0;
            issue_negate_a = 1'b1;
            issue_source_b = 3'd1;
            issue_negate_b = 1'b1;
            issue_quarter = 2'd0 - {1'b0, half_first} - {1'b0, half_second};
          end
          2'd2: begin
            issue_source_a = 3'd0;
            issue_source_b = 3'd1;
            issue_quarter = {1'b0, half_first} + {1'b0, half_second};
          end
          default: begin
            issue_source_a = 3'd0;
            issue_source_b = 3'd1;
            issue_negate_b = 1'b1;
            issue_quarter = {1'b0, half_first} - {1'b0, half_second};
          end
        endcase
        if (decode_conjugated) begin
          issue_negate_a = ~issue_negate_a;
          issue_negate_b = ~issue_negate_b;
          issue_quarter = 2'd0 - issue_quarter;
        end
        issue_suppress = zero_first & zero_second;
      end
      3'd2: begin
        // phase of one eigenvector element
        issue_x_raw = {{1{v_re[decode_index_x][23]}}, v_re[decode_index_x], 5'd0};
        issue_y_raw = {{1{v_im[decode_index_x][23]}}, v_im[decode_index_x], 5'd0};
        issue_source_a = {2'b00, decode_second};
        issue_negate_a = decode_negative;
        issue_quarter = (decode_second ? half_second : half_first) ? (decode_negative ? 2'd3 : 2'd1) : 2'd0;
        issue_suppress = decode_second ? zero_second : zero_first;
      end
      3'd3: begin
        // angle vectoring of a pivot pair
        issue_x_raw = decode_second ? angle_x_second : angle_x_first;
        issue_y_raw = decode_second ? angle_y_second : angle_y_first;
        issue_leader = 1'b1;
        issue_code = {1'b1, decode_second};
      end
      3'd4: begin
        // two-sided rotation of the cross block, Re part then Im part
        if (!decode_slot[0]) begin
          issue_x_raw = butterfly_p[decode_part];
          issue_y_raw = butterfly_q[decode_part];
          if (decode_part && decode_kind != 2'd0) begin
            issue_source_a = 3'd2;
            issue_source_b = 3'd3;
          end else begin
            issue_source_a = 3'd3;
            issue_source_b = 3'd2;
          end
          issue_negate_b = 1'b1;
        end else begin
          issue_x_raw = butterfly_g[decode_part];
          issue_y_raw = butterfly_h[decode_part];
          issue_source_a = 3'd2;
          issue_negate_a = 1'b1;
          issue_source_b = 3'd3;
          issue_negate_b = 1'b1;
        end
        issue_suppress = zero_first & zero_second;
      end
      default: begin
        // real rotation of one eigenvector row part by -theta
        if (decode_part) begin
          issue_x_raw = {{1{v_im[decode_index_x][23]}}, v_im[decode_index_x], 5'd0};
          issue_y_raw = {{1{v_im[decode_index_y][23]}}, v_im[decode_index_y], 5'd0};
        end else begin
          issue_x_raw = {{1{v_re[decode_index_x][23]}}, v_re[decode_index_x], 5'd0};
          issue_y_raw = {{1{v_re[decode_index_y][23]}}, v_re[decode_index_y], 5'd0};
        end
        issue_source_a = {2'b01, decode_second};
        issue_negate_a = 1'b1;
        issue_suppress = decode_second ? zero_second : zero_first;
      end
    endcase

    // A source on a zero pivot follows the zero code instead.
    if (issue_source_a != 3'd4 && (issue_source_a[0] ? zero_second : zero_first)) begin
      issue_source_a = 3'd4;
    end
    if (issue_source_b != 3'd4 && (issue_source_b[0] ? zero_second : zero_first)) begin
      issue_source_b = 3'd4;
    end
  end

  // PRE-ROTATION
  always_comb begin
    case (issue_quarter)
      2'd1: begin
        issue_x = ~issue_y_raw;
        issue_y = issue_x_raw;
      end
      2'd2: begin
        issue_x = ~issue_x_raw;
        issue_y = ~issue_y_raw;
      end
      2'd3: begin
        issue_x = issue_y_raw;
        issue_y = ~issue_x_raw;
      end
      default: begin
        issue_x = issue_x_raw;
        issue_y = issue_y_raw;
      end
    endcase
  end

  assign issue_tag = {issue_suppress, decode_kind, decode_slot};

  // The first digit of a leader comes from the register that feeds it, not through the issue
  // multiplexer.
  assign issue_pivot_re = off_re[decode_entry];
  assign issue_pivot_im = off_im[decode_entry];
  assign issue_sign = (decode_class == 3'd0) ? (issue_pivot_re[26] ^ issue_pivot_im[26])
                                             : (decode_second ? angle_y_second[29] : angle_y_first[29]);

  ecf_solver_pipeline #(
    .TAG_BITS (TAG_BITS)
  ) u_pipeline (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .issue_valid     (issue_valid),
    .issue_x         (issue_x),
    .issue_y         (issue_y),
    .issue_leader    (issue_leader),
    .issue_sign      (issue_sign),
    .issue_code      (issue_code),
    .issue_source_a  (issue_source_a),
    .issue_negate_a  (issue_negate_a),
    .issue_source_b  (issue_source_b),
    .issue_negate_b  (issue_negate_b),
    .issue_tag       (issue_tag),
    .last_tag        (last_tag),
    .last_constant_x (last_constant_x),
    .last_constant_y (last_constant_y),
    .result_valid    (result_valid),
    .result_x        (result_x),
    .result_y        (result_y),
    .result_tag      (result_tag)
  );

  // ROUNDING CONSTANTS OF THE LAST STAGE
  // The rounding offset of a two-sided output sits on the minuend of each difference.
  always_comb begin
    logic [5:0] last_slot;
    logic [1:0] last_kind;
    logic       last_part;
    logic       last_beta;

    last_slot = last_tag[5:0];
    last_kind = last_tag[7:6];
    last_part = last_slot[1];
    last_beta = last_slot[0];
    last_constant_x = 30'd0;
    last_constant_y = 30'd0;
    if (last_slot >= 6'd6 && last_slot <= 6'd21) begin
      last_constant_x = V_ROUND;
      last_constant_y = V_ROUND;
    end else if (last_slot >= 6'd28 && last_slot <= 6'd43) begin
      last_constant_x = V_ROUND;
      last_constant_y = V_ROUND;
    end else if (last_slot >= 6'd24 && last_slot <= 6'd27) begin
      if (last_part && last_kind == 2'd2) begin
        last_constant_x = last_beta ? A_ROUND : 30'd0;
        last_constant_y = last_beta ? 30'd0 : A_ROUND;
      end else if (last_part && last_kind == 2'd1) begin
        last_constant_x = last_beta ? 30'd0 : A_ROUND;
        last_constant_y = last_beta ? 30'd0 : A_ROUND;
      end else begin
        last_constant_x = last_beta ? 30'd0 : A_ROUND;
        last_constant_y = last_beta ? A_ROUND : 30'd0;
      end
    end
  end

  // WRITE-BACK ADDERS
  // Four adders serve the butterflies of the phased cross block and the outputs of the two-sided
  // rotation: the two sums and the two differences, in either order, of the held and the new result.
  logic [5:0]  result_slot;
  logic [1:0]  result_kind;
  logic [30:0] x_sum;
  logic [30:0] x_difference;
  logic [30:0] y_sum;
  logic [30:0] y_difference;
  logic        x_reversed;
  logic        y_reversed;
  logic        conjugate_result;

  assign conjugate_result = result_slot[1] && result_kind != 2'd0;
  assign x_reversed = result_slot == 6'd5 || (result_slot[1] && result_kind == 2'd2 && result_slot >= 6'd24);
  assign y_reversed = (result_slot == 6'd5 && result_kind == 2'd0) || (result_slot >= 6'd24 && !conjugate_result);

  ecf_solver_adder #(
    .WIDTH (31)
  ) u_x_sum (
    .a        ({hold_x[29], hold_x}),
    .b        ({result_x[29], result_x}),
    .carry_in (1'b0),
    .sum      (x_sum)
  );

  ecf_solver_adder #(
    .WIDTH (31)
  ) u_x_difference (
    .a        (x_reversed ? {result_x[29], result_x} : {hold_x[29], hold_x}),
    .b        (x_reversed ? ~{hold_x[29], hold_x} : ~{result_x[29], result_x}),
    .carry_in (1'b1),
    .sum      (x_difference)
  );

  ecf_solver_adder #(
    .WIDTH (31)
  ) u_y_sum (
    .a        ({hold_y[29], hold_y}),
    .b        ({result_y[29], result_y}),
    .carry_in (1'b0),
    .sum      (y_sum)
  );

  ecf_solver_adder #(
    .WIDTH (31)
  ) u_y_difference (
    .a        (y_reversed ? {result_y[29], result_y} : {hold_y[29], hold_y}),
    .b        (y_reversed ? ~{hold_y[29], hold_y} : ~{result_y[29], result_y}),
    .carry_in (1'b1),
    .sum      (y_difference)
  );

  // WRITE-BACK DECODE
  logic        result_suppress;
  logic        write_pivot;
  logic [2:0]  write_pivot_entry;
  logic        write_cross;
  logic        write_cross_part;
  logic [26:0] cross_value [0:3];
  logic        write_phase;
  logic [3:0]  write_phase_index;
  logic        write_rotation;
  logic        write_rotation_part;
  logic [3:0]  write_rotation_index_x;
  logic [3:0]  write_rotation_index_y;
  logic [23:0] result_v_x;
  logic [23:0] result_v_y;

  assign result_slot = result_tag[5:0];
  assign result_kind = result_tag[7:6];
  assign result_suppress = result_tag[8];
  assign result_v_x = saturate_24($signed(result_x) >>> 5);
  assign result_v_y = saturate_24($signed(result_y) >>> 5);

  always_comb begin
    logic [30:0] s11;
    logic [30:0] s12;
    logic [30:0] s21;
    logic [30:0] s22;
    logic        part;
    logic        conjugate_frame;
    logic [1:0]  row;
    logic [1:0]  column;
    logic        second;

    write_pivot = result_valid && result_slot <= 6'd1;
    write_pivot_entry = pivot_entry(result_kind, result_slot[0]);
    part = result_slot[1];
    conjugate_frame = part && result_kind != 2'd0;
    s11 = x_sum;
    s22 = x_difference;
    s12 = conjugate_frame ? y_sum : y_difference;
    s21 = conjugate_frame ? y_difference : y_sum;
    write_cross = result_valid && !result_suppress && (result_slot == 6'd25 || result_slot == 6'd27);
    write_cross_part = part;
    cross_value[0] = saturate_27($signed(s11) >>> 3);
    cross_value[1] = saturate_27($signed(s12) >>> 3);
    cross_value[2] = saturate_27($signed(s21) >>> 3);
    cross_value[3] = saturate_27($signed(s22) >>> 3);

    row = 2'((result_slot - 6'd6) >> 2);
    column = phase_column(result_kind, result_slot[1:0] - 2'd2);
    write_phase = result_valid && !result_suppress && result_slot >= 6'd6 && result_slot <= 6'd21;
    write_phase_index = {row, column};

    row = 2'((result_slot - 6'd28) >> 2);
    second = result_slot[1];
    write_rotation = result_valid && !result_suppress && result_slot >= 6'd28 && result_slot <= 6'd43;
    write_rotation_part = result_slot[0];
    write_rotation_index_x = {row, pair_first(result_kind, second)};
    write_rotation_index_y = {row, pair_second(result_kind, second)};
  end

  // ANGLE OPERANDS, HOLD AND BUTTERFLIES
  // The angle vectoring reads (|delta|, 2r), built here when the phase vectoring returns r.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_slot)
        6'd0: begin
          angle_x_first <= saturate_29({1'b0, spread_first, 2'b00});
          angle_y_first <= positive_first ? saturate_29({positive(result_x), 1'b0})
                                          : ~saturate_29({positive(result_x), 1'b0});
        end
        6'd1: begin
          angle_x_second <= saturate_29({1'b0, spread_second, 2'b00});
          angle_y_second <= positive_second ? saturate_29({positive(result_x), 1'b0})
                                            : ~saturate_29({positive(result_x), 1'b0});
        end
        6'd22: rho_first <= positive(result_x);
        6'd23: rho_second <= positive(result_x);
        6'd2, 6'd4, 6'd24, 6'd26: begin
          hold_x <= result_x;
          hold_y <= result_y;
        end
        6'd3: begin
          butterfly_p[0] <= saturate_29(x_sum);
          butterfly_g[0] <= saturate_29(x_difference);
          butterfly_p[1] <= saturate_29((result_kind == 2'd2) ? y_difference : y_sum);
          butterfly_g[1] <= saturate_29((result_kind == 2'd2) ? y_sum : y_difference);
        end
        6'd5: begin
          butterfly_q[0] <= saturate_29(x_difference);
          butterfly_h[0] <= saturate_29(x_sum);
          butterfly_q[1] <= saturate_29((result_kind == 2'd0) ? y_difference : y_sum);
          butterfly_h[1] <= saturate_29((result_kind == 2'd0) ? y_sum : y_difference);
        end
        default: begin
        end
      endcase
    end
  end

  // PIVOT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_first <= 1'b0;
      zero_second <= 1'b0;
      half_first <= 1'b0;
      half_second <= 1'b0;
    end else if (decode_valid && decode_class == 3'd0) begin
      if (decode_second) begin
        zero_second <= issue_pivot_re == 27'd0 && issue_pivot_im == 27'd0;
        half_second <= issue_pivot_re[26];
      end else begin
        zero_first <= issue_pivot_re == 27'd0 && issue_pivot_im == 27'd0;
        half_first <= issue_pivot_re[26];
      end
    end
  end

  // DIAGONAL UNIT
  // One adder between a register of operands and a register of its sum. Operands chosen in slots
  // 8 to 13 give the sums and spreads of the step's pairs, those chosen in slots 40, 41, 43 and 44
  // the new diagonal entries once the angle vectoring has delivered rho. A result is written two
  // slots after its operands were chosen.
  logic        diagonal_active;
  logic        diagonal_second;
  logic [1:0]  diagonal_p;
  logic [1:0]  diagonal_q;
  logic [31:0] diagonal_a;
  logic [31:0] diagonal_b;
  logic        diagonal_invert;
  logic        diagonal_carry;
  logic [2:0]  diagonal_operation;
  logic [1:0]  diagonal_target;
  logic        diagonal_target_second;
  logic        diagonal_target_zero;
  logic [2:0]  sum_operation;
  logic [1:0]  sum_target;
  logic        sum_target_second;
  logic        sum_target_zero;
  logic [31:0] diagonal_sum;
  logic        diagonal_write;
  logic [1:0]  diagonal_write_target;
  logic [26:0] diagonal_value;

  assign diagonal_active = decode_step <= 4'(LAST_STEP);
  assign diagonal_second = (decode_slot >= 6'd11 && decode_slot <= 6'd13) || decode_slot == 6'd41
                           || decode_slot == 6'd44;
  assign diagonal_p = pair_first(decode_kind, diagonal_second);
  assign diagonal_q = pair_second(decode_kind, diagonal_second);

  // operation codes: 1 sum plus one, 2 difference, 3 reversed difference, 4 upper entry, 5 lower entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_operation <= 3'd0;
      sum_operation <= 3'd0;
    end else begin
      sum_operation <= diagonal_operation;
      diagonal_operation <= 3'd0;
      if (diagonal_active) begin
        case (decode_slot)
          6'd8, 6'd11: diagonal_operation <= 3'd1;
          6'd9, 6'd12: diagonal_operation <= 3'd2;
          6'd10, 6'd13: diagonal_operation <= 3'd3;
          6'd40, 6'd41: diagonal_operation <= 3'd4;
          6'd43, 6'd44: diagonal_operation <= 3'd5;
          default: diagonal_operation <= 3'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    diagonal_target_second <= diagonal_second;
    diagonal_target_zero <= diagonal_second ? zero_second : zero_first;
    diagonal_target <= (decode_slot == 6'd43 || decode_slot == 6'd44) ? diagonal_q : diagonal_p;
    diagonal_invert <= 1'b1;
    diagonal_carry <= 1'b1;
    case (decode_slot)
      6'd8, 6'd11, 6'd9, 6'd12: begin
        diagonal_a <= {{5{diagonal[diagonal_p][26]}}, diagonal[diagonal_p]};
        diagonal_b <= {{5{diagonal[diagonal_q][26]}}, diagonal[diagonal_q]};
        diagonal_invert <= decode_slot == 6'd9 || decode_slot == 6'd12;
      end
      6'd10, 6'd13: begin
        diagonal_a <= {{5{diagonal[diagonal_q][26]}}, diagonal[diagonal_q]};
        diagonal_b <= {{5{diagonal[diagonal_p][26]}}, diagonal[diagonal_p]};
      end
      6'd40, 6'd41: begin
        diagonal_a <= {{2{diagonal_second ? total_second[27] : total_first[27]}},
                       diagonal_second ? total_second : total_first, 2'b00};
        diagonal_b <= {2'b00, diagonal_second ? rho_second : rho_first};
        diagonal_invert <= ~(diagonal_second ? positive_second : positive_first);
        diagonal_carry <= ~(diagonal_second ? positive_second : positive_first);
      end
      default: begin
        diagonal_a <= {{4{diagonal_second ? total_second[27] : total_first[27]}},
                       diagonal_second ? total_second : total_first};
        diagonal_b <= {{5{diagonal[diagonal_p][26]}}, diagonal[diagonal_p]};
        diagonal_carry <= 1'b0;
      end
    endcase
  end

  // The pair sum is kept plus one. It then supplies the rounding constant 4 of the upper entry
  // (4 (S + 1) +- rho), and the lower entry is (S + 1) + ~upper = S - upper.
  always_ff @(posedge clk) begin
    diagonal_sum <= diagonal_a + (diagonal_b ^ {32{diagonal_invert}}) + {31'd0, diagonal_carry};
    sum_target <= diagonal_target;
    sum_target_second <= diagonal_target_second;
    sum_target_zero <= diagonal_target_zero;
  end

  assign diagonal_write = (sum_operation == 3'd4 || sum_operation == 3'd5) && !sum_target_zero;
  assign diagonal_write_target = sum_target;
  assign diagonal_value = (sum_operation == 3'd4) ? saturate_27(31'($signed(diagonal_sum) >>> 3))
                                                  : saturate_27(diagonal_sum[30:0]);

  always_ff @(posedge clk) begin
    case (sum_operation)
      3'd1: begin
        if (sum_target_second) begin
          total_second <= diagonal_sum[27:0];
        end else begin
          total_first <= diagonal_sum[27:0];
        end
      end
      3'd2: begin
        if (sum_target_second) begin
          spread_second <= diagonal_sum[27:0];
          positive_second <= ~diagonal_sum[31];
        end else begin
          spread_first <= diagonal_sum[27:0];
          positive_first <= ~diagonal_sum[31];
        end
      end
      3'd3: begin
        if (sum_target_second && !positive_second) begin
          spread_second <= diagonal_sum[27:0];
        end
        if (!sum_target_second && !positive_first) begin
          spread_first <= diagonal_sum[27:0];
        end
      end
      default: begin
      end
    endcase
  end

  // A REGISTERS
  for (genvar index = 0; index < 4; index++) begin : g_diagonal
    logic [26:0] stored;
    logic        enable;
    logic [26:0] next;
    logic        gated_clk;

    always_comb begin
      enable = 1'b0;
      next = diagonal_value;
      if (normalizing && normalize_count == 4'(6 + index / 2)) begin
        enable = 1'b1;
        next = (index % 2 == 0) ? normalized_a : normalized_b;
      end else if (diagonal_write && diagonal_write_target == index) begin
        enable = 1'b1;
      end
    end

    ecf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= next;
    end

    assign diagonal[index] = stored;
  end

  for (genvar entry = 0; entry < 6; entry++) begin : g_off
    localparam logic [3:0] LOAD = (entry == 0) ? 4'd0 : (entry == 5) ? 4'd1 : (entry == 1) ? 4'd2 :
                                  (entry == 4) ? 4'd3 : (entry == 2) ? 4'd4 : 4'd5;
    logic [26:0] stored_re;
    logic [26:0] stored_im;
    logic        enable_re;
    logic        enable_im;
    logic [26:0] next_re;
    logic [26:0] next_im;
    logic [1:0]  role;
    logic        role_match;
    logic        gated_clk_re;
    logic        gated_clk_im;

    always_comb begin
      role = 2'd0;
      role_match = 1'b0;
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (role_entry(result_kind, 2'(candidate)) == entry) begin
          role = 2'(candidate);
          role_match = 1'b1;
        end
      end
      enable_re = 1'b0;
      enable_im = 1'b0;
      next_re = cross_value[role];
      next_im = cross_value[role];
      if (normalizing && normalize_count == LOAD) begin
        enable_re = 1'b1;
        enable_im = 1'b1;
        next_re = normalized_a;
        next_im = normalized_b;
      end else if (write_pivot && write_pivot_entry == entry) begin
        enable_re = 1'b1;
        enable_im = 1'b1;
        next_re = 27'd0;
        next_im = 27'd0;
      end else if (write_cross && role_match) begin
        enable_re = ~write_cross_part;
        enable_im = write_cross_part;
      end
    end

    ecf_clock_gate u_gate_re (
      .clk         (clk),
      .enable      (enable_re),
      .test_enable (test_mode),
      .gated_clk   (gated_clk_re)
    );

    ecf_clock_gate u_gate_im (
      .clk         (clk),
      .enable      (enable_im),
      .test_enable (test_mode),
      .gated_clk   (gated_clk_im)
    );

    always_ff @(posedge gated_clk_re) begin
      stored_re <= next_re;
    end

    always_ff @(posedge gated_clk_im) begin
      stored_im <= next_im;
    end

    assign off_re[entry] = stored_re;
    assign off_im[entry] = stored_im;
  end

  // V REGISTERS
  for (genvar index = 0; index < 16; index++) begin : g_v
    localparam logic [23:0] INITIAL = (index / 4 == index % 4) ? 24'h400000 : 24'd0;
    logic [23:0] stored_re;
    logic [23:0] stored_im;
    logic        enable_re;
    logic        enable_im;
    logic [23:0] next_re;
    logic [23:0] next_im;
    logic        gated_clk_re;
    logic        gated_clk_im;

    always_comb begin
      enable_re = 1'b0;
      enable_im = 1'b0;
      next_re = result_v_x;
      next_im = result_v_y;
      if (normalizing && normalize_count == 4'd0) begin
        enable_re = 1'b1;
        enable_im = 1'b1;
        next_re = INITIAL;
        next_im = 24'd0;
      end else if (write_phase && write_phase_index == index) begin
        enable_re = 1'b1;
        enable_im = 1'b1;
      end else if (write_rotation && write_rotation_index_x == index) begin
        enable_re = ~write_rotation_part;
        enable_im = write_rotation_part;
        next_re = result_v_x;
        next_im = result_v_x;
      end else if (write_rotation && write_rotation_index_y == index) begin
        enable_re = ~write_rotation_part;
        enable_im = write_rotation_part;
        next_re = result_v_y;
        next_im = result_v_y;
      end
    end

    ecf_clock_gate u_gate_re (
      .clk         (clk),
      .enable      (enable_re),
      .test_enable (test_mode),
      .gated_clk   (gated_clk_re)
    );

    ecf_clock_gate u_gate_im (
      .clk         (clk),
      .enable      (enable_im),
      .test_enable (test_mode),
      .gated_clk   (gated_clk_im)
    );

    always_ff @(posedge gated_clk_re) begin
      stored_re <= next_re;
    end

    always_ff @(posedge gated_clk_im) begin
      stored_im <= next_im;
    end

    assign v_re[index] = stored_re;
    assign v_im[index] = stored_im;
  end

  // SELECTION
  // Ties go to the lower index, so a strict comparison keeps the earlier entry.
  always_ff @(posedge clk) begin
    if (state == RUN && step == 4'(DRAIN_STEP) && slot == 6'd4) begin
      select_first <= largest(diagonal[0], diagonal[1], diagonal[2], diagonal[3], 4'b1111);
    end
    if (state == RUN && step == 4'(DRAIN_STEP) && slot == 6'd5) begin
      select_second <= largest(diagonal[0], diagonal[1], diagonal[2], diagonal[3],
                               ~(4'd1 << select_first));
    end
  end


  // EIGENVECTOR OUTPUT
  // The element of the next beat is fetched one cycle ahead, so that the rounding has a cycle
  // of its own.
  always_ff @(posedge clk) begin
    logic [3:0] next_count;
    logic [3:0] index;
    next_count = (state == OUTPUT) ? (out_advance ? out_count + 4'd1 : out_count) : 4'd0;
    index = {next_count[1:0], next_count[2] ? select_second : select_first};
    fetch_re <= v_re[index];
    fetch_im <= v_im[index];
  end

  assign out_word = {output_element(fetch_re), output_element(fetch_im)};

  assign out_advance = state == OUTPUT && (!out_valid || eig_ready[band]);
  assign last_beat_taken = state == OUTPUT && out_valid && eig_ready[band] && out_count == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 4'd0;
      out_valid <= 1'b0;
      eig_valid <= 4'd0;
    end else if (out_advance) begin
      if (out_count == 4'd8) begin
        out_valid <= 1'b0;
        eig_valid <= 4'd0;
        out_count <= 4'd0;
      end else begin
        out_valid <= 1'b1;
        eig_valid <= 4'd1 << band;
        out_count <= out_count + 4'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] word;
    logic        gated_clk;

    ecf_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_advance && band == lane && out_count != 4'd8),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= out_word;
    end

    assign eig_data[32 * lane +: 32] = word;
  end

  // SOLVE TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_time <= 16'd0;
      active_time <= 16'd0;
      solve_max <= 16'd0;
    end else begin
      if (staged_last_beat) begin
        staged_time <= 16'd2;
      end else if (staged_time != 16'hFFFF) begin
        staged_time <= staged_time + 16'd1;
      end
      if (start) begin
        active_time <= staged_last_beat ? 16'd2 : (staged_time == 16'hFFFF) ? 16'hFFFF : staged_time + 16'd1;
      end else if (active_time != 16'hFFFF) begin
        active_time <= active_time + 16'd1;
      end
      if (last_beat_taken && active_time > solve_max) begin
        solve_max <= active_time;
      end
    end
  end

endmodule
