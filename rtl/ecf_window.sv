// Line sums in block floating point, the line-sum store and the five-line window sent to the solver.
module ecf_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             sum_valid,
  input  logic [16*42-1:0] sum_data,
  input  logic [11:0]      sum_line,
  output logic             cov_valid,
  output logic [31:0]      cov_data,
  input  logic             cov_ready
);

  localparam logic [1:0] JOB_WRITE = 2'd0;      // store the line only
  localparam logic [1:0] JOB_FUSED = 2'd1;      // store the line and sum its window on the way
  localparam logic [1:0] JOB_DEFERRED = 2'd2;   // sum a queued window from the store alone

  localparam logic [3:0] EXPONENT_WORD = 4'd8;

  typedef struct packed {
    logic       term;        // the slot adds a window term
    logic       exponent;    // the slot carries the exponent word
    logic [2:0] line;        // 0 to 4, oldest line first
    logic       from_write;  // the current line, taken from the write data
    logic       first_word;
    logic       last_word;
  } slot_tag_t;

  // Smallest e for which every bit from position e up of an excess vector is clear.
  function automatic logic [3:0] excess_shift(logic [9:0] excess);
    logic [3:0] shift = '0;
    for (int position = 0; position < 10; position++) begin
      if (excess[position]) begin
        shift = 4'(position + 1);
      end
    end
    return shift;
  endfunction

  // Line sum k >>> e, which fits in 32 bits for the line's own exponent.
  function automatic logic [31:0] line_mantissa(logic [41:0] sum, logic [3:0] shift);
    logic [41:0] shifted = signed'(sum) >>> shift;
    return shifted[31:0];
  endfunction

  // Window sum k >>> f, which fits in 32 bits for the window's own second shift.
  function automatic logic [31:0] window_mantissa(logic [34:0] sum, logic [1:0] shift);
    logic [34:0] shifted = signed'(sum) >>> shift;
    return shifted[31:0];
  endfunction

  // LINE EXPONENT
  logic [9:0]  line_excess;
  logic        line_pending;
  logic        line_window;
  logic [3:0]  line_exponent;

  always_comb begin
    line_excess = '0;
    for (int term = 0; term < 16; term++) begin
      line_excess = line_excess | (sum_data[42*term+31 +: 10] ^ {10{sum_data[42*term+41]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_window <= 1'b0;
      line_exponent <= '0;
    end else if (sum_valid) begin
      line_window <= (sum_line >= 12'd4);
      line_exponent <= excess_shift(line_excess);
    end
  end

  // JOB START
  // A closing window is summed while its line is stored when the link and the queue are empty. Otherwise the
  // line is only stored and the window waits in the queue, to be summed from the store once the link is free.
  // The store keeps seven lines, so a queued window stays intact until its line plus three is stored.
  logic       job_active;
  logic [1:0] job_kind;
  logic [2:0] job_slot;
  logic [2:0] slot_next;
  logic       buffer_busy;
  logic [2:0] queue_slot [2];
  logic [1:0] queue_count;
  logic       start_line;
  logic       start_deferred;
  logic       start_fused;
  logic       job_done;
  logic       transfer_done;

  assign start_line = !job_active && line_pending;
  assign start_deferred = !job_active && !line_pending && (queue_count != 2'd0) && !buffer_busy;
  assign start_fused = start_line && line_window && (queue_count == 2'd0) && !buffer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
    end else if (sum_valid) begin
      line_pending <= 1'b1;
    end else if (start_line) begin
      line_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind <= JOB_WRITE;
      job_slot <= '0;
      slot_next <= '0;
      buffer_busy <= 1'b0;
      queue_slot[0] <= '0;
      queue_slot[1] <= '0;
      queue_count <= '0;
    end else begin
      if (start_line) begin
        job_active <= 1'b1;
        job_kind <= start_fused ? JOB_FUSED : JOB_WRITE;
        job_slot <= slot_next;
        slot_next <= (slot_next == 3'd6) ? 3'd0 : slot_next + 3'd1;
        if (line_window && !start_fused && queue_count != 2'd2) begin
          queue_slot[queue_count[0]] <= slot_next;
          queue_count <= queue_count + 2'd1;
        end
      end else if (start_deferred) begin
        job_active <= 1'b1;
        job_kind <= JOB_DEFERRED;
        job_slot <= queue_slot[0];
        queue_slot[0] <= queue_slot[1];
        queue_count <= queue_count - 2'd1;
      end else if (job_done) begin
        job_active <= 1'b0;
      end

      if (start_fused || start_deferred) begin
        buffer_busy <= 1'b1;
      end else if (transfer_done) begin
        buffer_busy <= 1'b0;
      end
    end
  end

  // SLOT SEQUENCE
  // The exponent word of the five lines comes first, then two idle slots while the alignment shifts settle,
  // then words 0 to 7 of the five lines. Line 4 is the window's newest line, whose slot is job_slot.
  logic [3:0] seq_word;
  logic [2:0] seq_line;
  logic [1:0] seq_gap;
  logic       seq_issue;
  logic [3:0] seq_slot_sum;
  logic [2:0] seq_slot;
  logic [5:0] seq_address;
  logic       seq_read;
  logic       seq_write;
  slot_tag_t  seq_tag;

  assign seq_issue = job_active && (seq_gap == 2'd0);
  assign job_done = seq_issue && (seq_word == 4'd7) && (seq_line == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_word <= EXPONENT_WORD;
      seq_line <= '0;
      seq_gap <= '0;
    end else if (!job_active) begin
      seq_word <= EXPONENT_WORD;
      seq_line <= '0;
      seq_gap <= '0;
    end else if (seq_gap != 2'd0) begin
      seq_gap <= seq_gap - 2'd1;
    end else if (seq_line != 3'd4) begin
      seq_line <= seq_line + 3'd1;
    end else begin
      seq_line <= '0;
      seq_word <= (seq_word == EXPONENT_WORD) ? 4'd0 : seq_word + 4'd1;
      seq_gap <= (seq_word == EXPONENT_WORD) ? 2'd2 : 2'd0;
    end
  end

  // Line i of the window sits in slot job_slot - 4 + i, modulo 7.
  assign seq_slot_sum = {1'b0, job_slot} + 4'd3 + {1'b0, seq_line};
  assign seq_slot = (seq_slot_sum >= 4'd7) ? 3'(seq_slot_sum - 4'd7) : seq_slot_sum[2:0];
  assign seq_address = {seq_slot, 3'b000} + {3'b000, seq_slot} + {2'b00, seq_word};

  assign seq_write = seq_issue && (seq_line == 3'd4) && (job_kind != JOB_DEFERRED);
  assign seq_read = seq_issue && (job_kind != JOB_WRITE) && !seq_write;

  assign seq_tag.term = seq_issue && (job_kind != JOB_WRITE);
  assign seq_tag.exponent = (seq_word == EXPONENT_WORD);
  assign seq_tag.line = seq_line;
  assign seq_tag.from_write = (seq_line == 3'd4) && (job_kind == JOB_FUSED);
  assign seq_tag.first_word = (seq_word == 4'd0);
  assign seq_tag.last_word = (seq_word == 4'd7);

  // STORE
  logic        command_enable;
  logic        command_write;
  logic [5:0]  command_address;
  logic [63:0] command_data;
  logic [63:0] write_data;
  logic [83:0] write_pair;
  logic [63:0] read_data;
  logic [63:0] read_held;

  assign write_pair = sum_data[84*seq_word[2:0] +: 84];
  assign write_data = (seq_word == EXPONENT_WORD) ? {60'd0, line_exponent} :
                      {line_mantissa(write_pair[83:42], line_exponent), line_mantissa(write_pair[41:0], line_exponent)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
    end else begin
      command_enable <= seq_read || seq_write;
      command_write <= seq_write;
      command_address <= seq_address;
    end
  end

  // The write data stays in place until the next write, five slots on, so the window reads the current
  // line's mantissas from here.
  always_ff @(posedge clk) begin
    if (seq_write) begin
      command_data <= write_data;
    end
  end

  ecf_sram_64x64 u_sums (
    .clk        (clk),
    .enable     (command_enable),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data),
    .read_data  (read_data)
  );

  // The macro's clock-to-output leaves no room for logic before this register.
  always_ff @(posedge clk) begin
    read_held <= read_data;
  end

  // SLOT TAGS
  slot_tag_t command_tag;
  slot_tag_t access_tag;
  slot_tag_t read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_tag <= '0;
      access_tag <= '0;
      read_tag <= '0;
    end else begin
      command_tag <= seq_tag;
      access_tag <= command_tag;
      read_tag <= access_tag;
    end
  end

  // ALIGNMENT
  logic [63:0] slot_word;
  logic [3:0]  exponent [5];
  logic [3:0]  window_exponent;
  logic [3:0]  align_shift [5];
  logic [3:0]  slot_shift;

  assign slot_word = read_tag.from_write ? command_data : read_held;

  always_ff @(posedge clk) begin
    if (read_tag.term && read_tag.exponent) begin
      exponent[read_tag.line] <= slot_word[3:0];
    end
  end

  // These follow the exponents two cycles behind, which the idle slots cover.
  always_ff @(posedge clk) begin
    logic [3:0] largest;
    largest = exponent[0];
    for (int line = 1; line < 5; line++) begin
      if (exponent[line] > largest) begin
        largest = exponent[line];
      end
    end
    window_exponent <= largest;
    for (int line = 0; line < 5; line++) begin
      align_shift[line] <= window_exponent - exponent[line];
    end
  end

  assign slot_shift = align_shift[read_tag.line];

  // WINDOW SUM
  logic        term_valid;
  logic        term_first;
  logic        term_push;
  logic        term_first_word;
  logic        term_last_word;
  logic [31:0] term_low;
  logic [31:0] term_high;
  logic [34:0] window_low;
  logic [34:0] window_high;
  logic        push;
  logic        push_first_word;
  logic        push_last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= read_tag.term && !read_tag.exponent;
    end
  end

  always_ff @(posedge clk) begin
    term_low <= signed'(slot_word[31:0]) >>> slot_shift;
    term_high <= signed'(slot_word[63:32]) >>> slot_shift;
    term_first <= (read_tag.line == 3'd0);
    term_push <= (read_tag.line == 3'd4);
    term_first_word <= read_tag.first_word;
    term_last_word <= read_tag.last_word;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      window_low <= (term_first ? 35'd0 : window_low) + 35'(signed'(term_low));
      window_high <= (term_first ? 35'd0 : window_high) + 35'(signed'(term_high));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= term_valid && term_push;
    end
  end

  always_ff @(posedge clk) begin
    push_first_word <= term_first_word;
    push_last_word <= term_last_word;
  end

  // WINDOW BUFFER
  // Eight pairs of window sums shift in at the tail while the window is summed and out at the head while it
  // is sent, so no entry needs a select.
  logic        take;
  logic        load_beat;
  logic        shift_buffer;
  logic        buffer_clk;
  logic [69:0] buffer [8];
  logic [2:0]  window_excess;
  logic [1:0]  window_shift;
  logic        filled;
  logic [3:0]  beat;
  logic [34:0] beat_sum;
  logic [31:0] beat_data;

  assign take = cov_valid && cov_ready;
  assign shift_buffer = push || (take && !beat[0]);

  ecf_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (shift_buffer),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      buffer[entry] <= buffer[entry+1];
    end
    buffer[7] <= {window_high, window_low};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_excess <= '0;
      filled <= 1'b0;
    end else begin
      if (push) begin
        window_excess <= (push_first_word ? 3'd0 : window_excess) |
                         (window_low[33:31] ^ {3{window_low[34]}}) |
                         (window_high[33:31] ^ {3{window_high[34]}});
      end
      filled <= push && push_last_word;
    end
  end

  assign window_shift = window_excess[2] ? 2'd3 : (window_excess[1] ? 2'd2 : (window_excess[0] ? 2'd1 : 2'd0));

  // COVARIANCE LINK
  // cov_ready reaches only the beat enables below and the buffer's clock gate.
  assign beat_sum = (cov_valid && !beat[0]) ? buffer[0][69:35] : buffer[0][34:0];
  assign beat_data = window_mantissa(beat_sum, window_shift);
  assign load_beat = filled || (take && beat != 4'd15);
  assign transfer_done = take && (beat == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (filled) begin
        cov_valid <= 1'b1;
        beat <= '0;
      end else if (take) begin
        cov_valid <= (beat != 4'd15);
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_data <= '0;
    end else if (load_beat) begin
      cov_data <= beat_data;
    end
  end

endmodule
