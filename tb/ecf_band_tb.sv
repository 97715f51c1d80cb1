module ecf_band_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // GEOMETRY AND LIMITS
  localparam int BEATS_PER_LINE = 1024;
  localparam int PIXELS         = 256;
  localparam int COV_BEATS      = 16;
  localparam int EIG_BEATS      = 8;
  localparam int MAX_BEATS      = 40960;
  localparam int MAX_WINDOWS    = 32;
  localparam int MAX_FLOWS      = 8192;
  localparam int MAX_LINES      = MAX_BEATS / BEATS_PER_LINE;
  localparam int RING_DEPTH     = 64;     // ring history, in ref_clk cycles

  localparam int WAIT_TOLERANCE = 4;      // EIG_WAIT_MAX against the bench's own count
  localparam int OFFER_LIMIT    = 128;    // cycles from a window's close to cov_valid, in runs without stalls
  localparam int HOLD_LIMIT     = 64;     // longest sample hold that the pixel rate alone explains
  localparam int IDLE_LIMIT     = 12000;  // cycles without any transfer before the watchdog fires
  localparam int LATE_DELAY     = 69000;  // past the 65,535 at which EIG_WAIT_MAX and STALLS saturate
  localparam int COUNTER_MAX    = 65535;
  localparam int LONG_RESET     = 24;     // ref_clk cycles, beyond the 16 by which a counter read may lag
  localparam int LINES_WIDE     = 69;     // bit 6 set, and no run completes such a frame
  localparam int LINE_CYCLES    = 2048;   // 256 pixels at CYCLES_PER_PIXEL 8
  localparam int ABSORB_LIMIT   = 2031;   // longest eigenvector wait that costs the lane nothing

  // BAND REGISTERS
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] LINES        = 8'h01;
  localparam logic [7:0] RANK         = 8'h02;
  localparam logic [7:0] FLOW_SHIFT   = 8'h03;
  localparam logic [7:0] STATUS       = 8'h04;
  localparam logic [7:0] FRAMES       = 8'h05;
  localparam logic [7:0] STALLS       = 8'h06;
  localparam logic [7:0] EIG_WAIT_MAX = 8'h07;

  localparam logic [15:0] ID_VALUE = 16'hEC10;

  // PINS
  logic        core_clk       = 1'b0;
  logic        ref_clk        = 1'b0;
  logic        core_rst_n     = 1'b0;
  logic        cfg_rst_n      = 1'b0;
  logic        ref_rst_n      = 1'b0;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [1:0]  scan_in        = 2'b00;
  logic [1:0]  scan_out;
  logic        samp_valid     = 1'b0;
  logic [31:0] samp_data      = 32'h0;
  logic        samp_ready;
  logic        flow_valid;
  logic [15:0] flow_data;
  logic        flow_ready     = 1'b0;
  logic        cov_valid;
  logic [31:0] cov_data;
  logic        cov_ready      = 1'b0;
  logic        eig_valid      = 1'b0;
  logic [31:0] eig_data       = 32'h0;
  logic        eig_ready;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_in_data   = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  ecf_band dut (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .samp_valid     (samp_valid),
    .samp_data      (samp_data),
    .samp_ready     (samp_ready),
    .flow_valid     (flow_valid),
    .flow_data      (flow_data),
    .flow_ready     (flow_ready),
    .cov_valid      (cov_valid),
    .cov_data       (cov_data),
    .cov_ready      (cov_ready),
    .eig_valid      (eig_valid),
    .eig_data       (eig_data),
    .eig_ready      (eig_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  // The core clock is fixed at 8.695 ns, and +period_ns sets the ring clock.
  real ref_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 40.0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    forever begin
      #4.347 core_clk = 1'b1;
      #4.348 core_clk = 1'b0;
    end
  end

  // REPORTING
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  task automatic note(input string text);
    $display("%12.3f ns  %s", $realtime, text);
  endtask

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    cov_ready_percent;
  bit    cov_backlog;          // cov_ready low until the second window has closed
  int    flow_ready_percent;
  longint flow_stall_word;     // flow_ready low for flow_stall_cycles at this word of every window
  int    flow_stall_cycles;
  int    gap_percent;
  int    delay_min;
  int    delay_max;
  bit    delay_alternate;      // even windows wait delay_max, odd ones delay_min
  bit    stall_free;           // the run is built so that the interlock never holds the lane
  int    late_windows;         // the first windows, answered LATE_DELAY cycles after their last sample
  int    first_frame_delay;    // the first frame's windows wait this long in place of delay_min, or -1
  bit    absorb_check;         // every window answered on time, and the lane's lost cycles checked
  int    idle_limit;
  int    lines_written;        // LINES as written in place of the case's, or -1
  bit    own_samples;          // the bench's own samples and eigenvectors, with the flow computed here

  // CASE
  string case_name;
  int    case_lines;
  int    case_rank;
  int    case_shift;
  int    case_beats;
  int    case_flows;
  int    case_frames;
  int    case_windows;
  int    frame_lines;
  logic [32:0] meta_memory [8];
  logic [32:0] samp_memory [MAX_BEATS];
  logic [32:0] cov_memory  [MAX_WINDOWS * COV_BEATS];
  logic [32:0] eig_memory  [MAX_WINDOWS * EIG_BEATS];
  logic [16:0] flow_memory [MAX_FLOWS];

  function automatic int effective_lines(input int lines);
    return (lines & 32'hFFF) < 5 ? 5 : (lines & 32'hFFF);
  endfunction

  task automatic load_case(input string name);
    string stem;
    stem = $sformatf("tests/cases/band_%s", name);
    for (int i = 0; i < 8; i++)
      meta_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_BEATS; i++)
      samp_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_WINDOWS * COV_BEATS; i++)
      cov_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_WINDOWS * EIG_BEATS; i++)
      eig_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_FLOWS; i++)
      flow_memory[i] = {1'b1, 16'h0};

    $readmemh({stem, ".meta.hex"}, meta_memory);
    if (meta_memory[5][32])
      fail($sformatf("case %s: %s.meta.hex is missing or short", name, stem));
    case_name    = name;
    case_lines   = int'(meta_memory[0][31:0]);
    case_rank    = int'(meta_memory[1][31:0]);
    case_shift   = int'(meta_memory[2][31:0]);
    case_beats   = int'(meta_memory[3][31:0]);
    case_flows   = int'(meta_memory[4][31:0]);
    case_frames  = int'(meta_memory[5][31:0]);
    frame_lines  = effective_lines(case_lines);
    case_windows = case_frames * (frame_lines - 4);
    if (case_frames < 1 || case_beats != case_frames * frame_lines * BEATS_PER_LINE
        || case_flows != case_windows * PIXELS || case_beats > MAX_BEATS || case_windows >= MAX_WINDOWS)
      fail($sformatf("case %s: LINES %0d, %0d frames, %0d beats and %0d flow words do not agree or do not fit",
                     name, case_lines, case_frames, case_beats, case_flows));

    $readmemh({stem, ".samp.hex"}, samp_memory);
    $readmemh({stem, ".cov.hex"}, cov_memory);
    $readmemh({stem, ".eig.hex"}, eig_memory);
    $readmemh({stem, ".flow.hex"}, flow_memory);
    if (samp_memory[case_beats - 1][32] || (case_beats < MAX_BEATS && !samp_memory[case_beats][32]))
      fail($sformatf("case %s: the sample file does not hold exactly %0d beats", name, case_beats));
    if (cov_memory[case_windows * COV_BEATS - 1][32] || !cov_memory[case_windows * COV_BEATS][32])
      fail($sformatf("case %s: the covariance file does not hold exactly %0d windows", name, case_windows));
    if (eig_memory[case_windows * EIG_BEATS - 1][32] || !eig_memory[case_windows * EIG_BEATS][32])
      fail($sformatf("case %s: the eigenvector file does not hold exactly %0d windows", name, case_windows));
    if (flow_memory[case_flows - 1][16] || (case_flows < MAX_FLOWS && !flow_memory[case_flows][16]))
      fail($sformatf("case %s: the flow file does not hold exactly %0d words", name, case_flows));
    note($sformatf("case band_%s: LINES %0d, RANK %0d, FLOW_SHIFT %0d, %0d frames, %0d windows, %0d beats",
                   name, case_lines, case_rank, case_shift, case_frames, case_windows, case_beats));
  endtask

  // Line of the run that is the center of a window
  function automatic int center_of(input int window);
    return (window / (frame_lines - 4)) * frame_lines + 2 + window % (frame_lines - 4);
  endfunction

  // OWN SAMPLES
  // Full-scale random samples, and two orthogonal eigenvectors with every part at +1 or -1, so of length
  // 2 sqrt(2) where the solver's have length 1. The residual then saturates in about half of its parts. The
  // flow follows the specification's projection formulas, with the covariance left unchecked. FLOW_SHIFT 22
  // keeps the largest power, 2^37, below the flow limit, so that every flow word shows the residual.
  task automatic make_own_samples();
    for (int i = 0; i < case_beats; i++)
      samp_memory[i] = {1'b0, $urandom};
    case_shift = 22;
  endtask

  function automatic logic [31:0] own_element(input int vector, input int element);
    return (vector == 1 && element % 2 == 1) ? 32'h8000_8000 : 32'h7FFF_7FFF;
  endfunction

  function automatic longint part(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint round15(input longint value);
    return (value + 64'sd16384) >>> 15;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    if (value > high)
      return high;
    if (value < -high - 64'sd1)
      return -high - 64'sd1;
    return value;
  endfunction

  function automatic logic [15:0] own_flow(input longint word);
    int          window;
    int          center;
    int          rank;
    logic [31:0] beat;
    logic [31:0] element;
    longint      x_re [4];
    longint      x_im [4];
    longint      c_re [2];
    longint      c_im [2];
    longint      sum_re;
    longint      sum_im;
    longint      y_re;
    longint      y_im;
    longint      power;
    window = int'(word / PIXELS);
    center = center_of(window);
    rank   = (case_rank & 3) == 1 ? 1 : 2;
    for (int i = 0; i < 4; i++) begin
      beat    = samp_memory[center * BEATS_PER_LINE + int'(word % PIXELS) * 4 + i][31:0];
      x_re[i] = part(beat[31:16]);
      x_im[i] = part(beat[15:0]);
    end

    // coefficients
    for (int k = 0; k < rank; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int i = 0; i < 4; i++) begin
        element = own_element(k, i);
        sum_re += part(element[31:16]) * x_re[i] + part(element[15:0]) * x_im[i];
        sum_im += part(element[31:16]) * x_im[i] - part(element[15:0]) * x_re[i];
      end
      c_re[k] = saturate(round15(sum_re), 20);
      c_im[k] = saturate(round15(sum_im), 20);
    end

    // residual and power
    power = 0;
    for (int i = 0; i < 4; i++) begin
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < rank; k++) begin
        element = own_element(k, i);
        sum_re += part(element[31:16]) * c_re[k] - part(element[15:0]) * c_im[k];
        sum_im += part(element[31:16]) * c_im[k] + part(element[15:0]) * c_re[k];
      end
      y_re  = saturate(x_re[i] - round15(sum_re), 18);
      y_im  = saturate(x_im[i] - round15(sum_im), 18);
      power += y_re * y_re + y_im * y_im;
    end
    power = power >>> case_shift;
    return power > 64'sd65535 ? 16'hFFFF : power[15:0];
  endfunction

  // TRAFFIC STATE
  bit     armed;               // lane and link agents run
  longint core_cycle;          // core_clk rising edges
  longint last_progress;
  longint next_beat;           // next sample beat to offer
  longint beats_taken;
  bit     samp_taken;
  int     windows_closed;
  longint close_cycle [MAX_WINDOWS];
  int     delay_of    [MAX_WINDOWS];
  longint line_end    [MAX_LINES];  // cycle in which each line's last beat was taken
  longint line_hold   [MAX_LINES];  // longest run of samp_ready low under a beat of each line
  longint cov_taken;
  int     windows_covered;
  longint cov_done_cycle [MAX_WINDOWS];
  int     eig_window;          // window being answered
  int     eig_beat;            // beats of it driven so far
  longint eig_taken;
  int     windows_answered;
  longint wait_max;            // the bench's own EIG_WAIT_MAX
  longint words_taken;
  bit     flow_pending;
  logic [15:0] flow_pending_data;
  int     stall_left;
  longint stall_next;          // word that starts the next long flow stall
  longint ready_low_cycles;    // cycles with samp_ready low while beats were left
  longint hold_run;
  longint hold_longest;        // longest run of samp_valid high with samp_ready low
  longint offer_longest;       // longest wait for cov_valid after a window closed and the link was free
  bit     core_running;        // eig_ready has risen since the last release
  longint release_cycle;
  int     reset_edges;         // core_clk edges since a reset pin fell

  task automatic clear_traffic();
    next_beat        = 0;
    beats_taken      = 0;
    windows_closed   = 0;
    cov_taken        = 0;
    windows_covered  = 0;
    eig_window       = 0;
    eig_beat         = 0;
    eig_taken        = 0;
    windows_answered = 0;
    wait_max         = 0;
    words_taken      = 0;
    flow_pending     = 1'b0;
    stall_left       = 0;
    stall_next       = flow_stall_word;
    ready_low_cycles = 0;
    for (int i = 0; i < MAX_LINES; i++)
      line_hold[i] = 0;
    hold_run         = 0;
    hold_longest     = 0;
    offer_longest    = 0;
    core_running     = 1'b0;
    last_progress    = core_cycle;
  endtask

  initial begin
    armed       = 1'b0;
    core_cycle  = 0;
    reset_edges = 0;
    clear_traffic();
  end

  function automatic bit traffic_done();
    return beats_taken == case_beats && words_taken == case_flows && windows_answered == case_windows
           && cov_taken == case_windows * COV_BEATS;
  endfunction

  function automatic string progress();
    return $sformatf("beats %0d of %0d, windows closed %0d, covariances %0d, eigenvectors %0d of %0d, flow %0d of %0d",
                     beats_taken, case_beats, windows_closed, windows_covered, windows_answered, case_windows,
                     words_taken, case_flows);
  endfunction

  // CORE-DOMAIN MONITOR
  // Samples every handshake at the rising edge, where the design samples it too.
  always @(posedge core_clk) begin
    int    window;
    int    beat;
    longint start;
    logic [15:0] expected_flow;
    core_cycle++;

    // RESET STATE
    if (!core_rst_n || !cfg_rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (samp_ready !== 1'b0 || flow_valid !== 1'b0 || cov_valid !== 1'b0
                              || eig_ready !== 1'b0))
        fail($sformatf("in reset: samp_ready %b, flow_valid %b, cov_valid %b, eig_ready %b, expected all low",
                       samp_ready, flow_valid, cov_valid, eig_ready));
    end else begin
      reset_edges = 0;
    end
    if (core_rst_n && cfg_rst_n && armed) begin
      if (!core_running && eig_ready === 1'b1) begin
        core_running = 1'b1;
        note($sformatf("core running %0d core cycles after the reset release", core_cycle - release_cycle));
      end
      if (core_running && eig_ready !== 1'b1)
        fail("eig_ready fell while the core domain runs");
      if (!core_running && core_cycle - release_cycle > longint'(4.0 * ref_period / 8.695) + 8)
        fail($sformatf("eig_ready still low %0d core cycles after the reset release", core_cycle - release_cycle));
    end

    samp_taken = 1'b0;
    if (armed && core_rst_n && cfg_rst_n) begin
      // SAMPLE LANE
      if (samp_valid && samp_ready) begin
        samp_taken = 1'b1;
        beats_taken++;
        last_progress = core_cycle;
        if (beats_taken % BEATS_PER_LINE == 0)
          line_end[beats_taken / BEATS_PER_LINE - 1] = core_cycle;
        if (beats_taken % BEATS_PER_LINE == 0 && ((beats_taken / BEATS_PER_LINE) - 1) % frame_lines >= 4) begin
          close_cycle[windows_closed] = core_cycle;
          delay_of[windows_closed]    = delay_alternate ? (windows_closed % 2 == 0 ? delay_max : delay_min)
                                                        : $urandom_range(delay_max, delay_min);
          if (windows_closed < late_windows)
            delay_of[windows_closed] = LATE_DELAY;
          if (first_frame_delay >= 0 && windows_closed < frame_lines - 4)
            delay_of[windows_closed] = first_frame_delay;
          windows_closed++;
        end
      end
      if (beats_taken < case_beats && core_running) begin
        if (!samp_ready)
          ready_low_cycles++;
        if (samp_valid && !samp_ready) begin
          hold_run++;
          if (hold_run > hold_longest)
            hold_longest = hold_run;
          if (hold_run > line_hold[beats_taken / BEATS_PER_LINE])
            line_hold[beats_taken / BEATS_PER_LINE] = hold_run;
        end else begin
          hold_run = 0;
        end
      end

      // COVARIANCE LINK
      if (cov_valid && cov_ready) begin
        window = int'(cov_taken / COV_BEATS);
        beat   = int'(cov_taken % COV_BEATS);
        if (window >= windows_closed)
          fail($sformatf("covariance beat %0d of window %0d, but only %0d windows have closed", beat, window,
                         windows_closed));
        if (!own_samples && cov_data !== cov_memory[cov_taken][31:0])
          fail($sformatf("window %0d covariance beat %0d: cov_data %08x, expected %08x", window, beat, cov_data,
                         cov_memory[cov_taken][31:0]));
        cov_taken++;
        last_progress = core_cycle;
        if (beat == COV_BEATS - 1) begin
          cov_done_cycle[window] = core_cycle;
          windows_covered++;
        end
      end
      if (cov_taken % COV_BEATS == 0 && windows_covered < windows_closed && !cov_valid) begin
        start = close_cycle[windows_covered];
        if (windows_covered > 0 && cov_done_cycle[windows_covered - 1] > start)
          start = cov_done_cycle[windows_covered - 1];
        if (core_cycle - start > offer_longest)
          offer_longest = core_cycle - start;
        if (stall_free && core_cycle - start > OFFER_LIMIT)
          fail($sformatf("window %0d closed in core cycle %0d, cov_valid still low %0d cycles later",
                         windows_covered, close_cycle[windows_covered], core_cycle - start));
      end

      // EIGENVECTOR LINK
      if (eig_valid) begin
        if (eig_ready !== 1'b1)
          fail("bench offered an eigenvector beat while eig_ready was low");
        eig_taken++;
        last_progress = core_cycle;
        if (eig_taken % EIG_BEATS == 0) begin
          window = int'(eig_taken / EIG_BEATS) - 1;
          if (absorb_check && core_cycle - close_cycle[window] != delay_of[window])
            fail($sformatf("window %0d's last eigenvector beat came %0d cycles after its last sample, not %0d",
                           window, core_cycle - close_cycle[window], delay_of[window]));
          if (core_cycle - close_cycle[window] > wait_max)
            wait_max = core_cycle - close_cycle[window];
          windows_answered++;
        end
      end

      // FLOW LANE
      if (flow_pending && (flow_valid !== 1'b1 || flow_data !== flow_pending_data))
        fail($sformatf("flow word %0d withdrawn or changed while waiting: flow_valid %b, flow_data %04x, offered %04x",
                       words_taken, flow_valid, flow_data, flow_pending_data));
      if (flow_valid && flow_ready) begin
        if (words_taken >= case_flows)
          fail($sformatf("flow word %04x beyond the %0d words of the case", flow_data, case_flows));
        expected_flow = own_samples ? own_flow(words_taken) : flow_memory[words_taken][15:0];
        if (flow_data !== expected_flow)
          fail($sformatf("flow word %0d (window %0d, pixel %0d): flow_data %04x, expected %04x", words_taken,
                         words_taken / PIXELS, words_taken % PIXELS, flow_data, expected_flow));
        words_taken++;
        last_progress = core_cycle;
      end
      flow_pending      = flow_valid === 1'b1 && flow_ready !== 1'b1;
      flow_pending_data = flow_data;

      // WATCHDOG
      if (!traffic_done() && core_cycle - last_progress > idle_limit)
        fail($sformatf("no transfer for %0d core cycles (%s)", idle_limit, progress()));
    end else begin
      flow_pending = 1'b0;
    end
  end

  initial begin
    #5ms;
    fail($sformatf("watchdog: the run did not end (%s)", progress()));
  end

  // CORE-DOMAIN DRIVERS
  // Inputs change on the falling edge, half a cycle away from the edge that samples them.
  always @(negedge core_clk) begin
    longint start;

    // SAMPLE LANE
    // Data pins carry noise whenever valid is low, so that nothing is taken without valid.
    if (!armed || !core_rst_n || !cfg_rst_n) begin
      samp_valid = 1'b0;
      samp_data  = $urandom;
    end else if (!samp_valid || samp_taken) begin
      if (next_beat < case_beats && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        samp_valid = 1'b1;
        samp_data  = samp_memory[next_beat][31:0];
        next_beat++;
      end else begin
        samp_valid = 1'b0;
        samp_data  = $urandom;
      end
    end

    // FLOW READY
    if (flow_stall_cycles > 0 && words_taken >= stall_next && stall_left == 0 && armed) begin
      stall_next += PIXELS;
      stall_left = flow_stall_cycles;
      note($sformatf("flow_ready held low for %0d cycles after word %0d", flow_stall_cycles, words_taken));
    end
    if (stall_left > 0) begin
      stall_left--;
      flow_ready = 1'b0;
    end else begin
      flow_ready = flow_ready_percent >= 100 || $urandom_range(99) < flow_ready_percent;
    end

    // COVARIANCE READY
    if (cov_backlog && (windows_closed < 2 || core_cycle < close_cycle[1] + 50))
      cov_ready = 1'b0;
    else
      cov_ready = cov_ready_percent >= 100 || $urandom_range(99) < cov_ready_percent;

    // EIGENVECTORS
    // Each window is answered so that its last beat lands delay_of cycles after its last sample, or right
    // after its covariance where that is later.
    if (!armed || !core_rst_n || !cfg_rst_n) begin
      eig_valid = 1'b0;
      eig_data  = $urandom;
    end else begin
      if (eig_beat == EIG_BEATS) begin
        eig_window++;
        eig_beat = 0;
      end
      eig_valid = 1'b0;
      eig_data  = $urandom;
      if (eig_beat == 0 && eig_window < windows_covered) begin
        start = close_cycle[eig_window] + delay_of[eig_window] - EIG_BEATS;
        if (start < cov_done_cycle[eig_window])
          start = cov_done_cycle[eig_window];
        if (core_cycle >= start)
          eig_valid = 1'b1;
      end else if (eig_beat > 0) begin
        eig_valid = 1'b1;
      end
      if (eig_valid) begin
        if (eig_ready !== 1'b1)
          fail($sformatf("eig_ready low with window %0d's eigenvector beat %0d to send", eig_window, eig_beat));
        eig_data = own_samples ? own_element(eig_beat / 4, eig_beat % 4)
                               : eig_memory[eig_window * EIG_BEATS + eig_beat][31:0];
        eig_beat++;
      end
    end
  end

  // RING MONITOR
  longint     ref_cycle = 0;
  logic       in_valid_seen  [RING_DEPTH];
  logic [7:0] in_data_seen   [RING_DEPTH];
  logic       out_valid_seen [RING_DEPTH];
  logic [7:0] out_data_seen  [RING_DEPTH];

  initial begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      in_valid_seen[i]  = 1'b0;
      in_data_seen[i]   = 8'h00;
      out_valid_seen[i] = 1'b0;
      out_data_seen[i]  = 8'h00;
    end
  end

  // Every beat leaves ring_out two cycles after the band sampled it, and nothing else does.
  always @(posedge ref_clk) begin
    int slot;
    int earlier;
    ref_cycle++;
    slot    = int'(ref_cycle % RING_DEPTH);
    earlier = int'((ref_cycle + RING_DEPTH - 2) % RING_DEPTH);
    in_valid_seen[slot]  = ring_in_valid;
    in_data_seen[slot]   = ring_in_data;
    out_valid_seen[slot] = ring_out_valid;
    out_data_seen[slot]  = ring_out_data;
    if (!ref_rst_n) begin
      if (ref_cycle > 1 && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00))
        fail($sformatf("ring_out_valid %b, ring_out_data %02x while ref_rst_n is low", ring_out_valid,
                       ring_out_data));
    end else if (ring_out_valid !== in_valid_seen[earlier]) begin
      fail($sformatf("ring_out_valid %b in ref cycle %0d, ring_in_valid was %b two cycles before", ring_out_valid,
                     ref_cycle, in_valid_seen[earlier]));
    end
  end

  // RING ACCESS
  // ack_expected applies only to an addressed packet (HOP 0). Other packets must pass unchanged but for HOP.
  task automatic ring_access(input bit write, input logic [2:0] hop, input logic ack_in, input logic [2:0] spare,
                             input logic [7:0] address, input logic [15:0] data, input logic ack_expected,
                             output logic [15:0] value);
    logic [7:0] beats [4];
    logic [7:0] seen  [4];
    longint     first;
    string      what;
    beats[0] = {write, ack_in, spare, hop};
    beats[1] = address;
    beats[2] = data[15:8];
    beats[3] = data[7:0];
    what = $sformatf("%s of %02x with HOP %0d", write ? "write" : "read", address, hop);

    @(negedge ref_clk);
    first = ref_cycle + 1;
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = beats[i];
      @(negedge ref_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    while (ref_cycle < first + 6)
      @(negedge ref_clk);

    for (int i = 0; i < 4; i++) begin
      if (out_valid_seen[int'((first + 2 + i) % RING_DEPTH)] !== 1'b1)
        fail($sformatf("%s: beat %0d did not leave ring_out two cycles after it went in", what, i));
      seen[i] = out_data_seen[int'((first + 2 + i) % RING_DEPTH)];
    end
    if (seen[0] !== {write, hop == 3'd0 ? ack_expected : ack_in, spare, hop - 3'd1})
      fail($sformatf("%s: beat 0 %02x left as %02x, expected %02x", what, beats[0], seen[0],
                     {write, hop == 3'd0 ? ack_expected : ack_in, spare, hop - 3'd1}));
    if (seen[1] !== address)
      fail($sformatf("%s: address left as %02x", what, seen[1]));
    if ((write || hop != 3'd0) && {seen[2], seen[3]} !== data)
      fail($sformatf("%s: data %04x left as %02x%02x", what, data, seen[2], seen[3]));
    value = {seen[2], seen[3]};
  endtask

  task automatic read_register(input logic [7:0] address, input logic ack_expected, output logic [15:0] value);
    ring_access(1'b0, 3'd0, 1'b0, 3'b000, address, 16'h0000, ack_expected, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, input logic ack_expected);
    logic [15:0] echo;
    ring_access(1'b1, 3'd0, 1'b0, 3'b000, address, value, ack_expected, echo);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, 1'b1, value);
    if (value !== expected)
      fail($sformatf("%s: register %02x reads %04x, expected %04x", what, address, value, expected));
  endtask

  // Writes the case's configuration and reads it back.
  task automatic configure();
    write_register(LINES, 16'(case_lines), 1'b1);
    write_register(RANK, 16'(case_rank), 1'b1);
    write_register(FLOW_SHIFT, 16'(case_shift), 1'b1);
    expect_register(LINES, 16'(case_lines) & 16'h0FFF, "configuration");
    expect_register(RANK, 16'(case_rank) & 16'h0003, "configuration");
    expect_register(FLOW_SHIFT, 16'(case_shift) & 16'h001F, "configuration");
  endtask

  // Packets that the band must pass on, ignore or refuse. Run with the core in reset.
  task automatic ring_extras();
    logic [15:0] value;
    expect_register(ID, ID_VALUE, "identity");
    write_register(ID, 16'h1234, 1'b0);
    write_register(STATUS, 16'hFFFF, 1'b0);
    write_register(8'h08, 16'h5A5A, 1'b0);
    read_register(8'h08, 1'b0, value);
    if (value !== 16'h0000)
      fail($sformatf("unimplemented register 08 reads %04x", value));
    read_register(8'hF1, 1'b0, value);
    if (value !== 16'h0000)
      fail($sformatf("unimplemented register f1 reads %04x", value));
    ring_access(1'b0, 3'd0, 1'b1, 3'b000, 8'h20, 16'hA5A5, 1'b0, value);
    if (value !== 16'h0000)
      fail($sformatf("unimplemented register 20 reads %04x", value));
    write_register(FRAMES, 16'h0042, 1'b0);
    expect_register(FRAMES, 16'h0000, "after a refused write");

    // packets for other nodes
    ring_access(1'b1, 3'd3, 1'b0, 3'b101, LINES, 16'h0BAD, 1'b0, value);
    ring_access(1'b0, 3'd5, 1'b1, 3'b010, RANK, 16'hC3C3, 1'b0, value);
    ring_access(1'b1, 3'd1, 1'b1, 3'b000, FLOW_SHIFT, 16'h001F, 1'b0, value);
    expect_register(LINES, 16'h0100, "after a write to another node");
    expect_register(FLOW_SHIFT, 16'h000C, "after a write to another node");

    // field masks
    write_register(LINES, 16'hF123, 1'b1);
    expect_register(LINES, 16'h0123, "masked write");
    write_register(RANK, 16'hFFFF, 1'b1);
    expect_register(RANK, 16'h0003, "masked write");
    write_register(FLOW_SHIFT, 16'hFFE0, 1'b1);
    expect_register(FLOW_SHIFT, 16'h0000, "masked write");
    expect_register(ID, ID_VALUE, "identity after a refused write");
  endtask

  // RESETS
  task automatic power_up();
    ref_rst_n  = 1'b0;
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (4) @(negedge ref_clk);
    expect_register(ID, ID_VALUE, "after ref_rst_n");
    expect_register(LINES, 16'h0100, "reset value");
    expect_register(RANK, 16'h0002, "reset value");
    expect_register(FLOW_SHIFT, 16'h000C, "reset value");
    expect_register(STATUS, 16'h0000, "core in reset");
  endtask

  // Releases cfg_rst_n and core_rst_n together, as the top does when its pin rises.
  task automatic release_core();
    repeat (6) @(negedge ref_clk);
    @(negedge core_clk);
    clear_traffic();
    release_cycle = core_cycle;
    armed         = 1'b1;
    cfg_rst_n     = 1'b1;
    core_rst_n    = 1'b1;
  endtask

  // Both pins low for the specification's minimum, 4 ref_clk cycles, with the next case loaded meanwhile.
  task automatic pulse_core_reset(input string next_case);
    @(negedge core_clk);
    armed      = 1'b0;
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    load_case(next_case);
    #(4.0 * ref_period);
    clear_traffic();
    release_cycle = core_cycle;
    armed         = 1'b1;
    cfg_rst_n     = 1'b1;
    core_rst_n    = 1'b1;
  endtask

  // The ring domain alone is reset while the core runs on. The registers return to their reset values,
  // and the counters still come from the core.
  task automatic pulse_ring_reset();
    while (beats_taken < 5 * BEATS_PER_LINE + 512)
      @(negedge ref_clk);
    note("ref_rst_n pulse mid-line");
    ref_rst_n = 1'b0;
    repeat (4) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (4) @(negedge ref_clk);
    expect_register(ID, ID_VALUE, "after a ring reset");
    expect_register(LINES, 16'h0100, "after a ring reset");
    expect_register(RANK, 16'h0002, "after a ring reset");
    expect_register(FLOW_SHIFT, 16'h000C, "after a ring reset");
    expect_register(STATUS, 16'h0001, "after a ring reset");
    expect_register(FRAMES, 16'h0000, "after a ring reset");
  endtask

  // COMPLETION AND COUNTERS
  task automatic finish_traffic();
    while (!traffic_done())
      @(negedge core_clk);
    repeat (400) @(negedge core_clk);
    if (cov_valid || flow_valid)
      fail($sformatf("cov_valid %b, flow_valid %b after the case's last transfer", cov_valid, flow_valid));
    note($sformatf("traffic complete: %s", progress()));
    note($sformatf("cov_valid rose at most %0d cycles after a window closed and the link was free", offer_longest + 1));
  endtask

  // Both counters saturate, so a count beyond COUNTER_MAX must read as COUNTER_MAX.
  function automatic longint saturated(input longint count);
    return count > COUNTER_MAX ? COUNTER_MAX : count;
  endfunction

  task automatic check_counters();
    logic [15:0] value;
    longint      expected;
    repeat (20) @(negedge ref_clk);
    expect_register(STATUS, 16'h0001, "core running");
    expect_register(FRAMES, 16'(case_frames), "FRAMES");

    read_register(STALLS, 1'b1, value);
    note($sformatf("STALLS %0d, sample lane held for at most %0d cycles, samp_ready low in %0d cycles", value,
                   hold_longest, ready_low_cycles));
    if (stall_free) begin
      if (hold_longest > HOLD_LIMIT)
        fail($sformatf("sample lane held for %0d cycles in a run without stalls", hold_longest));
      if (value !== 16'h0000)
        fail($sformatf("STALLS %0d in a run in which nothing stalled", value));
    end else begin
      if (longint'(value) > ready_low_cycles + HOLD_LIMIT)
        fail($sformatf("STALLS %0d, but samp_ready was low in only %0d cycles", value, ready_low_cycles));
      if (hold_longest > HOLD_LIMIT && longint'(value) < saturated(hold_longest - HOLD_LIMIT))
        fail($sformatf("STALLS %0d, but the sample lane was held for %0d cycles in one stretch", value,
                       hold_longest));
    end

    read_register(EIG_WAIT_MAX, 1'b1, value);
    note($sformatf("EIG_WAIT_MAX %0d, bench count %0d", value, wait_max));
    expected = saturated(wait_max);
    if (longint'(value) > expected + WAIT_TOLERANCE || longint'(value) + WAIT_TOLERANCE < expected
        || (wait_max > COUNTER_MAX + WAIT_TOLERANCE && value !== 16'hFFFF))
      fail($sformatf("EIG_WAIT_MAX %0d, expected %0d within %0d cycles", value, expected, WAIT_TOLERANCE));
  endtask

  // ABSORBED EIGENVECTOR WAIT
  // Line c+4 is held for the cycles by which the eigenvectors of center c come later than ABSORB_LIMIT
  // after the window's last sample (at its end for the first 23, at its start for the rest), and the lane
  // loses exactly those cycles before line c+5.
  // Cycles that the lane lost between that sample and the end of line c+4 count against the wait, so the
  // two centers after a stall absorb it.
  function automatic longint stall_expected(input int window);
    int     center;
    longint lost;
    longint excess;
    center = center_of(window);
    lost   = line_end[center + 4] - line_end[center + 2] - 2 * LINE_CYCLES;
    excess = longint'(delay_of[window]) - ABSORB_LIMIT - lost;
    return excess > 0 ? excess : 0;
  endfunction

  // Checks the ends of lines first_line - 1 to lines - 2 against the windows that closed, and STALLS
  // against the sum for all lines up to lines - 1. Lines 1 to 5 set the lane's normal hold, because no
  // write can wait for projection before line 6.
  task automatic check_absorbed(input int first_line, input int lines);
    longint      expected [MAX_LINES];
    longint      normal;
    longint      total;
    longint      lost;
    int          center;
    logic [15:0] value;
    for (int line = 0; line < lines; line++)
      expected[line] = 0;
    total = 0;
    for (int window = 0; window < windows_closed; window++) begin
      center = center_of(window);
      if (center + 4 < lines) begin
        expected[center + 4] = stall_expected(window);
        total += expected[center + 4];
      end
    end

    normal = 0;
    for (int line = 1; line < 6; line++)
      if (line_hold[line] > normal)
        normal = line_hold[line];

    for (int line = first_line; line < lines; line++) begin
      lost = line_end[line] - line_end[line - 1] - LINE_CYCLES;
      if (lost != expected[line - 1])
        fail($sformatf("the lane lost %0d cycles at the end of line %0d, expected %0d", lost, line - 1,
                       expected[line - 1]));
      if (line_hold[line] > normal + expected[line - 1])
        fail($sformatf("samp_ready low for %0d cycles in a row in line %0d, expected at most %0d", line_hold[line],
                       line, normal + expected[line - 1]));
      if (lost > 0)
        note($sformatf("stall cycles at the end of line %0d (center %0d): %0d", line - 1, line - 5, lost));
    end

    read_register(STALLS, 1'b1, value);
    note($sformatf("STALLS %0d after %0d lines, expected %0d", value, lines, total));
    if (longint'(value) != total)
      fail($sformatf("STALLS %0d after %0d lines, expected %0d", value, lines, total));
  endtask

  // Reads STALLS once the first frame's last center has released line c+4 and before any center of the
  // second frame can hold a pixel, so that the second frame's count stands alone.
  task automatic check_first_frame();
    while (beats_taken < (frame_lines + 3) * BEATS_PER_LINE)
      @(negedge ref_clk);
    check_absorbed(1, frame_lines + 3);
  endtask

  // RUNS
  task automatic settings(input string name);
    cov_ready_percent  = 100;
    cov_backlog        = 1'b0;
    flow_ready_percent = 100;
    flow_stall_word    = 0;
    flow_stall_cycles  = 0;
    gap_percent        = 0;
    delay_min          = 400;
    delay_max          = 400;
    delay_alternate    = 1'b0;
    stall_free         = 1'b1;
    late_windows       = 0;
    first_frame_delay  = -1;
    absorb_check       = 1'b0;
    idle_limit         = IDLE_LIMIT;
    own_samples        = 1'b0;
    case (name)
      "spread": begin
      end
      "shifts": begin
        cov_ready_percent  = 40;
        flow_ready_percent = 60;
        delay_max          = 1800;
      end
      // Odd windows are answered early, so that their eigenvectors arrive while the previous center is
      // still being projected. The lane offers fewer beats than the band takes, so pixels wait for beats.
      "tissue": begin
        cov_ready_percent  = 25;
        flow_ready_percent = 50;
        gap_percent        = 65;
        delay_max          = 1800;
        delay_alternate    = 1'b1;
      end
      "stall": begin
        flow_ready_percent = 80;
        flow_stall_word    = 100;
        flow_stall_cycles  = 3000;
        delay_min          = 600;
        delay_max          = 1200;
        stall_free         = 1'b0;
      end
      "backlog": begin
        cov_ready_percent  = 50;
        cov_backlog        = 1'b1;
        delay_max          = 1800;
        stall_free         = 1'b0;
      end
      "restart": begin
        cov_ready_percent  = 50;
        delay_max          = 1000;
      end
      // The first two windows of band_spread are answered late enough for EIG_WAIT_MAX and STALLS to
      // saturate. The second closes while the first still waits, so two windows wait at once, and the next
      // frame's first line then waits in the interlock.
      "late": begin
        late_windows       = 2;
        idle_limit         = LATE_DELAY + 4000;
        stall_free         = 1'b0;
      end
      // band_long with every ready high and the lane never idle. The first frame's eigenvectors come one
      // cycle past what the band absorbs, and the second frame's exactly at it.
      "absorb": begin
        delay_min          = ABSORB_LIMIT;
        delay_max          = ABSORB_LIMIT;
        first_frame_delay  = ABSORB_LIMIT + 1;
        absorb_check       = 1'b1;
        stall_free         = 1'b0;
      end
      // band_spread's geometry and RANK, with the bench's own samples and eigenvectors
      "saturate": begin
        own_samples        = 1'b1;
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_case(input string name, input bit ring_reset);
    load_case(name);
    if (lines_written >= 0) begin
      if (effective_lines(lines_written) != frame_lines)
        fail($sformatf("LINES %0d does not run band_%s, which has %0d lines per frame", lines_written, name,
                       frame_lines));
      case_lines = lines_written;
    end
    if (own_samples)
      make_own_samples();
    configure();
    release_core();
    if (ring_reset)
      pulse_ring_reset();
    if (absorb_check)
      check_first_frame();
    finish_traffic();
    check_counters();
    if (absorb_check)
      check_absorbed(frame_lines + 3, case_beats / BEATS_PER_LINE);
  endtask

  // The core runs band_tissue, takes the configuration of band_shifts mid-frame without using it, and is reset
  // in a covariance transfer. It then starts band_shifts from line 0 three times: the second start is reset in an
  // eigenvector transfer, the third while the flow lane runs, and the last runs to the end.
  task automatic run_restart();
    load_case("tissue");
    configure();
    release_core();
    while (beats_taken < 2 * BEATS_PER_LINE)
      @(negedge ref_clk);
    write_register(LINES, 16'd5, 1'b1);
    write_register(RANK, 16'd1, 1'b1);
    write_register(FLOW_SHIFT, 16'd14, 1'b1);
    expect_register(FRAMES, 16'h0000, "mid-frame");

    while (cov_taken < COV_BEATS + 7)
      @(negedge core_clk);
    if (eig_window > 1)
      fail("restart: the reset came too late for the second window's covariance");
    note($sformatf("core reset in covariance beat %0d of window 1, %s", cov_taken - COV_BEATS, progress()));
    pulse_core_reset("shifts");
    if (case_lines != 5 || case_rank != 1 || case_shift != 14)
      fail("restart: band_shifts no longer has the configuration written mid-frame");
    repeat (14) @(negedge ref_clk);
    expect_register(FRAMES, 16'h0000, "after the core reset");
    expect_register(STATUS, 16'h0001, "after the core reset");

    while (eig_taken < 4)
      @(negedge core_clk);
    note($sformatf("core reset in eigenvector beat 4 of window 0, %s", progress()));
    pulse_core_reset("shifts");

    while (words_taken < 37)
      @(negedge core_clk);
    note($sformatf("core reset while the flow lane runs, %s", progress()));
    pulse_core_reset("shifts");
    finish_traffic();
    check_counters();

    // LINES = 69 from a long reset on: every window of band_spread's first frame lies in the core's first frame
    armed = 1'b0;
    load_case("spread");
    write_register(LINES, 16'(LINES_WIDE), 1'b1);
    write_register(RANK, 16'(case_rank), 1'b1);
    write_register(FLOW_SHIFT, 16'(case_shift), 1'b1);
    first_frame_at(LINES_WIDE);
    counters_across_reset(1, 1'b1);
    finish_traffic();
    check_counters();
    expect_register(LINES, 16'(LINES_WIDE), "after the frame");
  endtask

  // The case runs its first frame alone while the core counts LINES lines per frame, so no frame completes.
  task automatic first_frame_at(input int lines);
    case_lines   = lines;
    case_frames  = 0;
    case_beats   = frame_lines * BEATS_PER_LINE;
    case_windows = frame_lines - 4;
    case_flows   = case_windows * PIXELS;
  endtask

  // COUNTERS ACROSS A LONG CORE RESET
  // Both core pins stay low for LONG_RESET ref_clk cycles, longer than the 16 by which a counter read may lag
  // the core. Nine reads of FRAMES, STALLS and EIG_WAIT_MAX go in back to back, so that their beat 2 arrives in
  // every fourth cycle from two cycles before the pins rise, and the offset moves the pins by up to two cycles
  // against that. The core held nothing but zeros in the 16 cycles before any of them, so every read must return
  // zero. The loaded case follows if asked.
  task automatic counters_across_reset(input int offset, input bit traffic_follows);
    logic [7:0] addresses [3];
    logic [7:0] beats [4];
    longint     first;
    int         slot;
    addresses = '{FRAMES, STALLS, EIG_WAIT_MAX};
    @(negedge core_clk);
    armed      = 1'b0;
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    repeat (LONG_RESET - 4) @(negedge ref_clk);
    first = ref_cycle + 1;
    for (int cycle = 0; cycle < 36; cycle++) begin
      beats = '{8'h00, addresses[(cycle / 4) % 3], 8'h00, 8'h00};
      ring_in_valid = 1'b1;
      ring_in_data  = beats[cycle % 4];
      if (cycle == 4 + offset) begin
        clear_traffic();
        release_cycle = core_cycle;
        armed         = traffic_follows;
        cfg_rst_n     = 1'b1;
        core_rst_n    = 1'b1;
      end
      @(negedge ref_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (4) @(negedge ref_clk);
    for (int packet = 0; packet < 9; packet++) begin
      slot = int'((first + 2 + 4 * packet) % RING_DEPTH);
      if (out_data_seen[slot] !== 8'h47 || out_data_seen[(slot + 2) % RING_DEPTH] !== 8'h00
          || out_data_seen[(slot + 3) % RING_DEPTH] !== 8'h00)
        fail($sformatf("read %0d of register %02x across the end of a long core reset came back as %02x %02x %02x %02x, expected 47 %02x 00 00",
                       packet, addresses[packet % 3], out_data_seen[slot], out_data_seen[(slot + 1) % RING_DEPTH],
                       out_data_seen[(slot + 2) % RING_DEPTH], out_data_seen[(slot + 3) % RING_DEPTH],
                       addresses[packet % 3]));
    end
    note("every counter read zero across the end of a long core reset");
  endtask

  // test_mode is set while every reset pin is low. The reset synchronizers are then bypassed, so the core domain
  // follows core_rst_n and cfg_rst_n at once, and the monitor holds every port low while either is low.
  task automatic test_mode_resets();
    @(negedge ref_clk);
    armed      = 1'b0;
    ref_rst_n  = 1'b0;
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    test_mode = 1'b1;
    repeat (4) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (8) @(negedge ref_clk);
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge ref_clk);
    if (eig_ready !== 1'b1)
      fail("test_mode: eig_ready still low 8 ref_clk cycles after the core pins rose");
    expect_register(STATUS, 16'h0001, "test_mode");
    @(negedge ref_clk);
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge ref_clk);
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    test_mode = 1'b0;
    repeat (4) @(negedge ref_clk);
    note("test_mode: every port stayed low while a core pin was low");
  endtask

  initial begin
    int unused;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "spread";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lines=%d", lines_written))
      lines_written = -1;
    unused = $urandom(seed);
    settings(test_name);
    if (test_name == "restart" && lines_written >= 0)
      fail("restart writes its own LINES values, so +lines does not apply");
    note($sformatf("test %s, seed %0d, ref_clk %0.3f ns, core_clk 8.695 ns", test_name, seed, ref_period));

    power_up();
    ring_extras();
    if (test_name == "restart")
      run_restart();
    else if (test_name == "stall")
      run_case("long", 1'b1);
    else if (test_name == "absorb")
      run_case("long", 1'b0);
    else if (test_name inside {"backlog", "late", "saturate"})
      run_case("spread", 1'b0);
    else
      run_case(test_name, 1'b0);
    counters_across_reset(seed % 3, 1'b0);
    if (test_name == "restart")
      test_mode_resets();

    note(test_name == "restart" ? "restart: complete" : $sformatf("%s: complete", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
