module ecf_top_tb;

  import ecf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  real         ref_period;
  logic        ref_clk;
  logic        ref_rst_n  = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        pll_bypass = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'h00;
  logic [7:0]  scan_out;
  logic        core_clk_out;
  logic        core_rst_out_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [3:0]  samp_valid;
  logic [3:0]  samp_ready;
  logic [31:0] samp_data [4];
  logic [3:0]  flow_valid;
  logic [3:0]  flow_ready;
  logic [15:0] flow_data [4];

  ecf_top dut (
    .samp0_valid    (samp_valid[0]),
    .samp0_data     (samp_data[0]),
    .samp0_ready    (samp_ready[0]),
    .samp1_valid    (samp_valid[1]),
    .samp1_data     (samp_data[1]),
    .samp1_ready    (samp_ready[1]),
    .samp2_valid    (samp_valid[2]),
    .samp2_data     (samp_data[2]),
    .samp2_ready    (samp_ready[2]),
    .samp3_valid    (samp_valid[3]),
    .samp3_data     (samp_data[3]),
    .samp3_ready    (samp_ready[3]),
    .flow0_valid    (flow_valid[0]),
    .flow0_data     (flow_data[0]),
    .flow0_ready    (flow_ready[0]),
    .flow1_valid    (flow_valid[1]),
    .flow1_data     (flow_data[1]),
    .flow1_ready    (flow_ready[1]),
    .flow2_valid    (flow_valid[2]),
    .flow2_data     (flow_data[2]),
    .flow2_ready    (flow_ready[2]),
    .flow3_valid    (flow_valid[3]),
    .flow3_data     (flow_data[3]),
    .flow3_ready    (flow_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ref_clk        (ref_clk),
    .core_clk_out   (core_clk_out),
    .ref_rst_n      (ref_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_out_n (core_rst_out_n),
    .pll_bypass     (pll_bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  ecf_tb_ring u_ring (
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ecf_tb_lane #(.LANE(0)) u_lane0 (
    .core_clk   (core_clk_out),
    .core_rst_n (core_rst_out_n),
    .samp_valid (samp_valid[0]),
    .samp_data  (samp_data[0]),
    .samp_ready (samp_ready[0]),
    .flow_valid (flow_valid[0]),
    .flow_data  (flow_data[0]),
    .flow_ready (flow_ready[0])
  );

  ecf_tb_lane #(.LANE(1)) u_lane1 (
    .core_clk   (core_clk_out),
    .core_rst_n (core_rst_out_n),
    .samp_valid (samp_valid[1]),
    .samp_data  (samp_data[1]),
    .samp_ready (samp_ready[1]),
    .flow_valid (flow_valid[1]),
    .flow_data  (flow_data[1]),
    .flow_ready (flow_ready[1])
  );

  ecf_tb_lane #(.LANE(2)) u_lane2 (
    .core_clk   (core_clk_out),
    .core_rst_n (core_rst_out_n),
    .samp_valid (samp_valid[2]),
    .samp_data  (samp_data[2]),
    .samp_ready (samp_ready[2]),
    .flow_valid (flow_valid[2]),
    .flow_data  (flow_data[2]),
    .flow_ready (flow_ready[2])
  );

  ecf_tb_lane #(.LANE(3)) u_lane3 (
    .core_clk   (core_clk_out),
    .core_rst_n (core_rst_out_n),
    .samp_valid (samp_valid[3]),
    .samp_data  (samp_data[3]),
    .samp_ready (samp_ready[3]),
    .flow_valid (flow_valid[3]),
    .flow_data  (flow_data[3]),
    .flow_ready (flow_ready[3])
  );

  // REFERENCE CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 40.0;
    ref_clk = 1'b0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  // CORE CLOCK MONITOR
  real    core_last_edge = -1.0;
  real    core_period    = 0.0;
  longint core_edges     = 0;

  always @(posedge core_clk_out) begin
    if (core_last_edge >= 0.0)
      core_period = $realtime - core_last_edge;
    core_last_edge = $realtime;
    core_edges++;
  end

  // CORE RUN WATCH
  // While set, core_rst_out_n must stay high.
  bit    hold_core_run = 1'b0;
  string hold_reason;

  always @(negedge core_rst_out_n)
    if (hold_core_run)
      fail($sformatf("core_rst_out_n fell while %s", hold_reason));

  // BENCH STATE
  string  test_name;
  string  case_dir;
  string  case_name;
  int     seed;
  bit     bypass_mode;
  int     case_lines;
  int     case_rank;
  int     case_shift;
  int     case_beats;
  int     case_flows;
  int     case_frames;
  logic [32:0] meta_memory [8];
  int     last_solve_max;
  int     last_wait_max;

  // Configuration as the ring registers, the snapshot and the core copy hold it. Every band gets the same values.
  int reg_lines;
  int reg_rank;
  int reg_shift;
  int snap_lines;
  int snap_rank;
  int snap_shift;
  int core_lines;
  int core_rank;
  int core_shift;
  logic [15:0] pll_ctrl;
  logic [15:0] ref_div;
  logic [15:0] fb_div;
  logic [15:0] post_div;

  // WAITING
  task automatic wait_ref(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  function automatic real nominal_core_period();
    if (bypass_mode)
      return ref_period;
    return ref_period * real'(ref_div) * real'(post_div) / real'(fb_div);
  endfunction

  task automatic arm_lanes();
    u_lane0.armed = 1'b1;
    u_lane1.armed = 1'b1;
    u_lane2.armed = 1'b1;
    u_lane3.armed = 1'b1;
    u_ring.armed  = 1'b1;
  endtask

  task automatic disarm_lanes();
    u_lane0.armed = 1'b0;
    u_lane1.armed = 1'b0;
    u_lane2.armed = 1'b0;
    u_lane3.armed = 1'b0;
  endtask

  // RESET AND CONFIGURATION TRACKING
  task automatic ring_reset_values();
    reg_lines  = LINES_RESET;
    reg_rank   = RANK_RESET;
    reg_shift  = FLOW_SHIFT_RESET;
    snap_lines = LINES_RESET;
    snap_rank  = RANK_RESET;
    snap_shift = FLOW_SHIFT_RESET;
    pll_ctrl   = 16'h0000;
    ref_div    = REF_DIV_RESET;
    fb_div     = FB_DIV_RESET;
    post_div   = POST_DIV_RESET;
  endtask

  task automatic core_takes_snapshot();
    core_lines = snap_lines;
    core_rank  = snap_rank;
    core_shift = snap_shift;
  endtask

  task automatic snapshot_loads();
    snap_lines = reg_lines;
    snap_rank  = reg_rank;
    snap_shift = reg_shift;
  endtask

  // Both resets go low together, the mode pins change while they are low, and the ring comes out of reset first.
  task automatic power_up(input bit bypass);
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    pll_bypass  = bypass;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'h00;
    bypass_mode = bypass;
    arm_lanes();
    traffic(0, 0, 0, 100, 0);
    repeat (8) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    core_takes_snapshot();
    wait_ref(4);
  endtask

  // In bypass the PLL is not needed, and holding it in reset stops its clock, which saves simulation time.
  task automatic stop_pll();
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0001, 1'b1);
    pll_ctrl = 16'h0001;
  endtask

  task automatic wait_core_run(input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (core_rst_out_n !== 1'b1) begin
      @(posedge ref_clk);
      if ($realtime > limit)
        fail($sformatf("%s: core_rst_out_n still low %0.0f ns later", what, timeout_ns));
    end
  endtask

  task automatic wait_core_reset(input int ref_cycles, input string what);
    for (int i = 0; i < ref_cycles && core_rst_out_n !== 1'b0; i++)
      @(posedge ref_clk);
    if (core_rst_out_n !== 1'b0)
      fail($sformatf("%s: core_rst_out_n still high %0d ref_clk cycles later", what, ref_cycles));
  endtask

  task automatic write_bands(input logic [7:0] address, input logic [15:0] value);
    for (int node = 1; node <= LANES; node++)
      u_ring.expect_write(node, address, value, 1'b1);
  endtask

  task automatic configure(input int lines, input int rank, input int shift);
    write_bands(BAND_LINES, 16'(lines));
    write_bands(BAND_RANK, 16'(rank));
    write_bands(BAND_FLOW_SHIFT, 16'(shift));
    reg_lines = lines & LINES_MASK;
    reg_rank  = rank & RANK_MASK;
    reg_shift = shift & FLOW_SHIFT_MASK;
  endtask

  // The last write has left the ring, so every band received its beat 3 at least two cycles ago.
  task automatic release_core(input string what);
    wait_ref(4);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    check_case_fits();
    wait_core_run(200000.0, what);
  endtask

  // Holds core_rst_n low for the given time from now, and tracks what the pulse reloads.
  task automatic pulse_core_reset(input real low_ns);
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
  endtask

  task automatic pulse_ref_reset(input real low_ns);
    ref_rst_n = 1'b0;
    #(low_ns);
    ref_rst_n = 1'b1;
    ring_reset_values();
    if (!bypass_mode)
      core_takes_snapshot();
  endtask

  task automatic pulse_both_resets(input real low_ns);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(low_ns);
    ref_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    ring_reset_values();
    core_takes_snapshot();
  endtask

  // CASES
  task automatic load_case(input string name);
    for (int i = 0; i < 8; i++)
      meta_memory[i] = {1'b1, 32'h0};
    $readmemh($sformatf("%s/%s.meta.hex", case_dir, name), meta_memory);
    if (meta_memory[5][32])
      fail($sformatf("case %s: %s/%s.meta.hex is missing or short", name, case_dir, name));
    case_name   = name;
    case_lines  = int'(meta_memory[0][31:0]);
    case_rank   = int'(meta_memory[1][31:0]);
    case_shift  = int'(meta_memory[2][31:0]);
    case_beats  = int'(meta_memory[3][31:0]);
    case_flows  = int'(meta_memory[4][31:0]);
    case_frames = int'(meta_memory[5][31:0]);
    if (case_frames < 1
        || case_beats != case_frames * effective_lines(case_lines) * BEATS_PER_LINE
        || case_flows != case_frames * (effective_lines(case_lines) - 4) * PIXELS_PER_LINE)
      fail($sformatf("case %s: LINES %0d, %0d frames, %0d beats and %0d flow words do not agree", name, case_lines,
                     case_frames, case_beats, case_flows));
    u_lane0.load(case_dir, name, effective_lines(case_lines), case_beats, case_flows);
    u_lane1.load(case_dir, name, effective_lines(case_lines), case_beats, case_flows);
    u_lane2.load(case_dir, name, effective_lines(case_lines), case_beats, case_flows);
    u_lane3.load(case_dir, name, effective_lines(case_lines), case_beats, case_flows);
    note($sformatf("case %s: LINES %0d, RANK %0d, FLOW_SHIFT %0d, %0d frames, %0d beats and %0d flow words per lane",
                   name, case_lines, case_rank, case_shift, case_frames, case_beats, case_flows));
  endtask

  function automatic longint frame_beats();
    return longint'(effective_lines(case_lines)) * BEATS_PER_LINE;
  endfunction

  // The case's expected words hold only for the configuration that it was made for. Where the core uses another
  // LINES, only the case's first frame is valid, because every window of it lies inside the core's first frame.
  task automatic check_case_fits();
    longint limit;
    limit = u_lane0.beat_limit;
    if (limit == 0)
      return;
    if (effective_rank(core_rank) != effective_rank(case_rank) || core_shift != case_shift)
      fail($sformatf("bench: case %s needs RANK %0d and FLOW_SHIFT %0d, the core uses RANK %0d and FLOW_SHIFT %0d",
                     case_name, case_rank, case_shift, core_rank, core_shift));
    if (effective_lines(core_lines) != effective_lines(case_lines)
        && (limit > frame_beats() || effective_lines(core_lines) < effective_lines(case_lines)))
      fail($sformatf("bench: case %s with LINES %0d is run beyond its first frame while the core uses LINES %0d",
                     case_name, case_lines, core_lines));
  endtask

  // TRAFFIC
  task automatic traffic(input longint beats, input int gap, input int long_gap, input int ready, input int long_stall);
    u_lane0.set_traffic(beats, gap, long_gap, ready, long_stall);
    u_lane1.set_traffic(beats, gap, long_gap, ready, long_stall);
    u_lane2.set_traffic(beats, gap, long_gap, ready, long_stall);
    u_lane3.set_traffic(beats, gap, long_gap, ready, long_stall);
  endtask

  function automatic bit lanes_done();
    return u_lane0.done() && u_lane1.done() && u_lane2.done() && u_lane3.done();
  endfunction

  function automatic string lane_progress();
    return $sformatf("beats taken %0d %0d %0d %0d of %0d, flow words %0d %0d %0d %0d of %0d",
                     u_lane0.beats_taken, u_lane1.beats_taken, u_lane2.beats_taken, u_lane3.beats_taken,
                     u_lane0.beat_limit, u_lane0.words_taken, u_lane1.words_taken, u_lane2.words_taken,
                     u_lane3.words_taken, u_lane0.words_expected);
  endfunction

  // The time-out allows 12 cycles per pixel, times slack for gaps and stalls, plus the solver round trip.
  task automatic wait_done(input string what, input real slack);
    real limit;
    limit = $realtime + slack * 12.0 * real'(u_lane0.beat_limit / BEATS_PER_PIXEL) * nominal_core_period()
            + 3000.0 * nominal_core_period() + 20000.0;
    while (!lanes_done()) begin
      @(posedge ref_clk);
      if ($realtime > limit)
        fail($sformatf("%s: traffic did not complete (%s)", what, lane_progress()));
    end
  endtask

  task automatic wait_beats(input int lane, input longint beats);
    while ((lane == 0 ? u_lane0.beats_taken : lane == 1 ? u_lane1.beats_taken :
            lane == 2 ? u_lane2.beats_taken : u_lane3.beats_taken) < beats)
      @(posedge core_clk_out);
  endtask

  // After the last word a quiet spell shows that no lane offers more, since a word beyond the case fails at once.
  task automatic finish_traffic(input string what, input real slack);
    wait_done(what, slack);
    wait_ref(100);
    note($sformatf("%s: complete, %s", what, lane_progress()));
  endtask

  // CLOCK CHECK
  task automatic check_core_clock(input string what);
    real expected;
    repeat (4) @(posedge core_clk_out);
    expected = nominal_core_period();
    if (core_period < 0.99 * expected || core_period > 1.01 * expected)
      fail($sformatf("%s: core_clk_out period %0.4f ns, expected %0.4f ns", what, core_period, expected));
    note($sformatf("%s: core_clk_out period %0.4f ns", what, core_period));
  endtask

  // REGISTER ACCESS
  task automatic read_value(input int node, input logic [7:0] address, output logic [15:0] value);
    logic ack;
    u_ring.read_register(node, address, value, ack);
    if (ack !== 1'b1)
      fail($sformatf("read of node %0d address %02x was not served", node, address));
  endtask

  function automatic logic [15:0] top_status(input bit lock, input bit core_run);
    return {13'h0, bypass_mode, core_run, lock};
  endfunction

  // Polls STATUS of node 0 until LOCK reads 1.
  task automatic wait_lock(input real timeout_ns, input string what);
    logic [15:0] value;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_value(0, TOP_STATUS, value);
      if (value[STATUS_LOCK])
        break;
      if ($realtime > limit)
        fail($sformatf("%s: STATUS.LOCK still 0 after %0.0f ns", what, timeout_ns));
    end
  endtask

  // Counters after traffic that closed at least one window. FRAMES counts the core's own frames since its reset.
  task automatic check_counters(input string what, input bit full_rate);
    logic [15:0] value;
    int          solve_max;
    int          wait_max;
    longint      frames;
    frames = u_lane0.beat_limit / (longint'(effective_lines(core_lines)) * BEATS_PER_LINE);
    wait_ref(20);
    read_value(0, TOP_SOLVE_MAX, value);
    solve_max = value;
    if (solve_max > SOLVE_LIMIT || solve_max < 8)
      fail($sformatf("%s: SOLVE_MAX %0d cycles, expected 8 to %0d", what, solve_max, SOLVE_LIMIT));
    wait_max = 0;
    for (int band = 0; band < LANES; band++) begin
      read_value(band + 1, BAND_EIG_WAIT_MAX, value);
      if (value > EIG_WAIT_LIMIT || value < 24)
        fail($sformatf("%s: band %0d EIG_WAIT_MAX %0d cycles, expected 24 to %0d", what, band, value,
                       EIG_WAIT_LIMIT));
      if (value > wait_max)
        wait_max = value;
      note($sformatf("%s: band %0d EIG_WAIT_MAX %0d", what, band, value));
      read_value(band + 1, BAND_STALLS, value);
      note($sformatf("%s: band %0d STALLS %0d", what, band, value));
      if (full_rate && value != 0)
        fail($sformatf("%s: band %0d STALLS %0d at full rate, expected 0", what, band, value));
      read_value(band + 1, BAND_FRAMES, value);
      if (longint'(value) != frames)
        fail($sformatf("%s: band %0d FRAMES %0d, expected %0d", what, band, value, frames));
    end
    if (wait_max < solve_max)
      fail($sformatf("%s: the worst EIG_WAIT_MAX %0d is shorter than SOLVE_MAX %0d", what, wait_max, solve_max));
    note($sformatf("%s: SOLVE_MAX %0d, worst EIG_WAIT_MAX %0d, FRAMES %0d", what, solve_max, wait_max, frames));
    last_solve_max = solve_max;
    last_wait_max  = wait_max;
  endtask

  // A CASE FROM RESET TO ITS LAST WORD
  task automatic run_case(input string name, input bit bypass, input int gap, input int long_gap, input int ready,
                          input int long_stall, input real slack);
    power_up(bypass);
    if (bypass)
      stop_pll();
    load_case(name);
    configure(case_lines, case_rank, case_shift);
    traffic(case_beats, gap, long_gap, ready, long_stall);
    release_core(name);
    check_core_clock(name);
    finish_traffic(name, slack);
    check_counters(name, gap == 0 && ready >= 100);
  endtask

  // The lanes run in step, so the windows of all four bands close in the same cycle and the solver serves them in
  // band order. Each band then waits longer than the one before it.
  task automatic check_solver_order(input string what);
    logic [15:0] value;
    int          previous;
    previous = -1;
    for (int band = 0; band < LANES; band++) begin
      read_value(band + 1, BAND_EIG_WAIT_MAX, value);
      if (int'(value) <= previous)
        fail($sformatf("%s: band %0d EIG_WAIT_MAX %0d is not above band %0d's %0d, so the solver did not serve the bands in order",
                       what, band, value, band - 1, previous));
      previous = value;
    end
  endtask

  // PIXEL RATE
  // The origin is the last pixel of the first window in lane 0, and every pixel that any lane accepts after it
  // counts, up to the last one.
  task automatic report_rate();
    real    origin;
    real    last;
    longint pixels;
    real    rate;
    if (u_lane0.pixel_time.size() < PIXELS_PER_LINE)
      fail("workload: too few pixels for a rate");
    origin = u_lane0.pixel_time[PIXELS_PER_LINE - 1];
    last   = origin;
    pixels = 0;
    count_after(u_lane0.pixel_time, origin, pixels, last);
    count_after(u_lane1.pixel_time, origin, pixels, last);
    count_after(u_lane2.pixel_time, origin, pixels, last);
    count_after(u_lane3.pixel_time, origin, pixels, last);
    rate = real'(pixels) * 1000.0 / (last - origin);
    note($sformatf("workload: %0d pixels in %0.3f ns after the first window", pixels, last - origin));
    $display("FIGURE pixel_rate_mpps %0.3f", rate);

    // The sign-off's power window
    $display("FIGURE rate_start_ns %0.3f", origin);
    $display("FIGURE rate_end_ns %0.3f", last);
  endtask

  task automatic count_after(input real times [$], input real origin, inout longint pixels, inout real last);
    foreach (times[i])
      if (times[i] > origin) begin
        pixels++;
        if (times[i] > last)
          last = times[i];
      end
  endtask

  // RUN 1: WORKLOAD
  task automatic run_workload();
    power_up(1'b0);
    load_case(case_or("workload"));
    configure(case_lines, case_rank, case_shift);
    traffic(case_beats, 0, 0, 100, 0);
    set_rate_mark(4 * PIXELS_PER_LINE);
    release_core("workload");
    check_core_clock("workload");
    finish_traffic("workload", 1.0);
    check_counters("workload", 1'b1);
    check_solver_order("workload");
    report_rate();
    $display("FIGURE solve_max_cycles %0d", last_solve_max);
    $display("FIGURE eig_wait_max_cycles %0d", last_wait_max);
    after_measurement();
  endtask

  task automatic set_rate_mark(input longint pixel);
    u_lane0.mark_pixel = pixel;
    u_lane1.mark_pixel = pixel;
    u_lane2.mark_pixel = pixel;
    u_lane3.mark_pixel = pixel;
  endtask

  function automatic string case_or(input string name);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      return chosen;
    return name;
  endfunction

  // RUN 2: STALLS
  task automatic run_stalls();
    run_case(case_or("stalls"), 1'b0, 25, 3, 70, 2, 4.0);
  endtask

  // RUN 3: R2_FLOW_STALL
  // Band 0's flow lane stops for 300 cycles after the first center of frame 0 and for 3,000 cycles after the first
  // center of frame 1, right after its last word. Projection of the next center then waits, the incoming line
  // waits on it, and the other bands must not notice.
  task automatic run_flow_stall();
    longint frames;
    longint words;
    power_up(1'b0);
    load_case(case_or("workload"));
    frames = case_frames < 3 ? case_frames : 3;
    words  = (effective_lines(case_lines) - 4) * PIXELS_PER_LINE;
    configure(case_lines, case_rank, case_shift);
    traffic(frames * frame_beats(), 0, 0, 100, 0);
    u_lane0.stall_word.push_back(PIXELS_PER_LINE - 1);
    u_lane0.stall_length.push_back(300);
    if (frames > 1) begin
      u_lane0.stall_word.push_back(words + PIXELS_PER_LINE - 1);
      u_lane0.stall_length.push_back(3000);
    end
    release_core("r2_flow_stall");
    finish_traffic("r2_flow_stall", 1.5);
    if (u_lane0.stall_word.size() != 0)
      fail("r2_flow_stall: a planned stall of flow lane 0 did not happen");
    check_counters("r2_flow_stall", 1'b0);
    for (int band = 0; band < LANES; band++) begin
      logic [15:0] value;
      read_value(band + 1, BAND_STALLS, value);
      if (band == 0 && value == 0)
        fail("r2_flow_stall: band 0 STALLS 0, although its line buffer had to wait for the stalled projection");
      if (band > 0 && value != 0)
        fail($sformatf("r2_flow_stall: band %0d STALLS %0d while only band 0's flow lane stalled", band, value));
    end
  endtask

  // RUN 4: R3_CONFIG
  task automatic run_config();
    int          b_lines;
    int          b_rank;
    int          b_shift;
    logic [15:0] value;

    // config_b's values, then config_a from reset
    power_up(1'b0);
    load_case("config_b");
    b_lines = case_lines;
    b_rank  = case_rank;
    b_shift = case_shift;
    load_case("config_a");
    configure(case_lines, case_rank, case_shift);
    traffic(case_beats, 0, 0, 100, 0);
    release_core("r3_config a");

    // mid-frame writes, read back at once, output stays config_a's
    wait_beats(0, BEATS_PER_LINE + BEATS_PER_LINE / 2);
    write_bands(BAND_LINES, 16'(b_lines));
    write_bands(BAND_RANK, 16'(b_rank));
    write_bands(BAND_FLOW_SHIFT, 16'(b_shift));
    reg_lines = b_lines;
    reg_rank  = b_rank;
    reg_shift = b_shift;
    for (int band = 0; band < LANES; band++) begin
      u_ring.expect_read(band + 1, BAND_LINES, 16'(b_lines), 1'b1);
      u_ring.expect_read(band + 1, BAND_RANK, 16'(b_rank), 1'b1);
      u_ring.expect_read(band + 1, BAND_FLOW_SHIFT, 16'(b_shift), 1'b1);
    end
    finish_traffic("r3_config a", 1.0);
    check_counters("r3_config a", 1'b1);

    // A wrong FLOW_SHIFT, then the right one in writes whose beat 3 reaches the last band 4 ref_clk cycles and
    // 1 ns before core_rst_n rises at the end of a pulse of minimum length. config_b runs from the restart.
    write_bands(BAND_FLOW_SHIFT, 16'((b_shift + 3) & FLOW_SHIFT_MASK));
    boundary_pulse(BAND_FLOW_SHIFT, 16'(b_shift), "config_b");
    reg_shift = b_shift;
    snapshot_loads();
    core_takes_snapshot();
    check_case_fits();
    wait_core_run(200000.0, "r3_config b");
    finish_traffic("r3_config b", 1.0);
    check_counters("r3_config b", 1'b1);

    // bypass: ref_rst_n alone leaves the core on its copy
    power_up(1'b1);
    stop_pll();
    configure(case_lines, case_rank, case_shift);
    traffic(case_beats, 0, 0, 100, 0);
    release_core("r3_config bypass");
    check_core_clock("r3_config bypass");
    wait_beats(0, 3 * BEATS_PER_LINE + BEATS_PER_LINE / 2);
    hold_core_run = 1'b1;
    hold_reason   = "ref_rst_n alone was pulsed in bypass";
    @(negedge ref_clk);
    pulse_ref_reset(RESET_MIN_REF_CYCLES * ref_period);
    wait_ref(4);
    u_ring.expect_read(1, BAND_LINES, LINES_RESET, 1'b1);
    u_ring.expect_read(4, BAND_RANK, RANK_RESET, 1'b1);
    u_ring.expect_read(0, TOP_ID, TOP_ID_VALUE, 1'b1);
    read_value(0, TOP_STATUS, value);
    if (!value[STATUS_BYPASS] || !value[STATUS_CORE_RUN])
      fail($sformatf("r3_config bypass: STATUS %04x after ref_rst_n, expected BYPASS and CORE_RUN set", value));
    stop_pll();
    finish_traffic("r3_config bypass", 1.0);
    hold_core_run = 1'b0;
    check_counters("r3_config bypass", 1'b1);

    // bypass: ref_rst_n in the first and in the second core cycle after the release
    copy_across_ring_reset(1);
    copy_across_ring_reset(2);
  endtask

  // Both resets are held for the minimum time in bypass, copy_hold's configuration is written, and ref_rst_n
  // falls 1 ns after the given core_clk_out edge counted from the one where core_rst_out_n rose. The ring
  // returns to its reset values, and the core must run the whole frame on the written copy.
  task automatic copy_across_ring_reset(input int core_cycle);
    string what;
    what = $sformatf("r3_config ref_rst_n in core cycle %0d after the release", core_cycle);

    // both resets, ring released first
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    pll_bypass  = 1'b1;
    test_mode   = 1'b0;
    bypass_mode = 1'b1;
    traffic(0, 0, 0, 100, 0);
    repeat (RESET_MIN_REF_CYCLES) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    core_takes_snapshot();

    // configuration, then the core
    repeat (2) @(negedge ref_clk);
    load_case("copy_hold");
    configure(case_lines, case_rank, case_shift);
    traffic(case_beats, 0, 0, 100, 0);
    wait_ref(4);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    check_case_fits();

    // ring reset right behind the release edge
    @(posedge core_rst_out_n);
    repeat (core_cycle - 1) @(posedge core_clk_out);
    #1;
    hold_core_run = 1'b1;
    hold_reason   = "ref_rst_n alone was pulsed in bypass";
    pulse_ref_reset(RESET_MIN_REF_CYCLES * ref_period);
    note($sformatf("%s: ref_rst_n pulsed", what));

    // ring at reset values, core on the written copy
    wait_ref(4);
    stop_pll();
    for (int node = 1; node <= LANES; node++)
      for (int address = BAND_LINES; address <= BAND_FLOW_SHIFT; address++)
        u_ring.expect_read(node, 8'(address), register_value(node, 8'(address)), 1'b1);
    check_case_fits();
    finish_traffic(what, 1.0);
    hold_core_run = 1'b0;
    check_counters(what, 1'b1);
  endtask

  // Writes the value to every band back to back and pulses core_rst_n for the minimum time, rising 4 ref_clk cycles
  // and 1 ns after the last band received beat 3. The next case is loaded while the core is in reset.
  task automatic boundary_pulse(input logic [7:0] address, input logic [15:0] value, input string next_case);
    logic [7:0] beats [4];
    int         tags [LANES];
    longint     start;
    longint     received;
    real        rise;
    packet_t    response;
    bit         found;
    @(negedge ref_clk);
    for (int band = 0; band < LANES; band++) begin
      beats[0] = u_ring.header(1'b1, 1'b0, 3'b000, 3'(band + 1));
      beats[1] = address;
      beats[2] = value[15:8];
      beats[3] = value[7:0];
      u_ring.queue_packet(beats, 4, band + 1 < LANES, tags[band]);
    end
    while (!u_ring.tag_cycle.exists(tags[LANES - 1]))
      @(posedge ref_clk);
    start    = u_ring.tag_cycle[tags[LANES - 1]];
    received = start + 3 + 2 * LANES;
    rise     = u_ring.time_of(received + RESET_MIN_REF_CYCLES) + 1.0;
    #(rise - RESET_MIN_REF_CYCLES * ref_period - $realtime);
    core_rst_n = 1'b0;
    #1;
    if (core_rst_out_n !== 1'b0)
      fail("core_rst_out_n did not fall with core_rst_n");
    load_case(next_case);
    traffic(case_beats, 0, 0, 100, 0);
    #(rise - $realtime);
    core_rst_n = 1'b1;
    for (int band = 0; band < LANES; band++) begin
      u_ring.collect(tags[band], 4, found, response, start);
      if (!found || response.count != 4 || !response.beat[0][6])
        fail($sformatf("the write of %04x to band %0d address %02x before core_rst_n rose was not served", value, band,
                       address));
    end
  endtask

  // RUN 5: LINES5
  task automatic run_lines5();
    run_case(case_or("lines5"), 1'b0, 0, 0, 100, 0, 1.0);
  endtask

  // RUN 6: R6_PLL
  task automatic run_pll();
    longint      first_center;
    logic [15:0] value;
    power_up(1'b0);
    load_case(case_or("workload"));
    first_center = 5 * BEATS_PER_LINE;
    configure(case_lines, case_rank, case_shift);
    wait_lock(100000.0, "r6_pll");

    // divider writes while PLL_CTRL.RESET is 0 are ignored
    u_ring.expect_write(0, TOP_FB_DIV, 16'h0028, 1'b0);
    u_ring.expect_write(0, TOP_REF_DIV, 16'h0002, 1'b0);
    u_ring.expect_write(0, TOP_POST_DIV, 16'h0005, 1'b0);
    u_ring.expect_read(0, TOP_FB_DIV, FB_DIV_RESET, 1'b1);
    u_ring.expect_read(0, TOP_REF_DIV, REF_DIV_RESET, 1'b1);
    u_ring.expect_read(0, TOP_POST_DIV, POST_DIV_RESET, 1'b1);
    traffic(first_center, 0, 0, 100, 0);
    release_core("r6_pll");
    check_core_clock("r6_pll 115 MHz");
    u_ring.expect_read(0, TOP_STATUS, top_status(1'b1, 1'b1), 1'b1);

    // PLL_CTRL.RESET mid-traffic, a new FB_DIV, relock
    wait_beats(0, 2 * BEATS_PER_LINE);
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0001, 1'b1);
    pll_ctrl = 16'h0001;
    wait_core_reset(20, "r6_pll PLL_CTRL.RESET");
    core_takes_snapshot();
    wait_ref(20);
    u_ring.expect_read(0, TOP_STATUS, top_status(1'b0, 1'b0), 1'b1);
    u_ring.expect_write(0, TOP_FB_DIV, 16'h0028, 1'b1);
    fb_div = 16'h0028;
    u_ring.expect_read(0, TOP_FB_DIV, 16'h0028, 1'b1);
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0000, 1'b1);
    pll_ctrl = 16'h0000;
    wait_lock(100000.0, "r6_pll relock");
    wait_core_run(200000.0, "r6_pll relock");
    check_core_clock("r6_pll 100 MHz");
    finish_traffic("r6_pll 100 MHz", 1.0);

    // core_rst_out_n follows core_rst_n
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    #1;
    if (core_rst_out_n !== 1'b0)
      fail("r6_pll: core_rst_out_n did not fall with core_rst_n");
    #(RESET_MIN_REF_CYCLES * ref_period - 1.0);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    wait_core_run(200000.0, "r6_pll core reset");

    // ref_rst_n alone in func resets the core through the PLL, and the dividers return to their reset values
    wait_beats(0, 2 * BEATS_PER_LINE + 300);
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    wait_core_reset(10, "r6_pll ref_rst_n");
    wait_ref(RESET_MIN_REF_CYCLES - 1);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    core_takes_snapshot();
    check_case_fits();
    wait_core_run(200000.0, "r6_pll ref_rst_n");
    u_ring.expect_read(0, TOP_FB_DIV, FB_DIV_RESET, 1'b1);
    check_core_clock("r6_pll after ref_rst_n");
    finish_traffic("r6_pll after ref_rst_n", 1.0);
    check_counters("r6_pll", 1'b1);
    read_value(0, TOP_STATUS, value);
    if (value != top_status(1'b1, 1'b1))
      fail($sformatf("r6_pll: STATUS %04x at the end, expected %04x", value, top_status(1'b1, 1'b1)));
  endtask

  // RUN 7: RESETS
  // A read that enters the ring in the first ref_clk cycle after a reset ends.
  task automatic first_cycle_read(input int node, input logic [7:0] address, output int tag);
    logic [7:0] beats [4];
    beats[0] = u_ring.header(1'b0, 1'b0, 3'b000, 3'(node));
    beats[1] = address;
    beats[2] = 8'h00;
    beats[3] = 8'h00;
    u_ring.queue_packet(beats, 4, 1'b0, tag);
  endtask

  task automatic check_first_read(input int tag, input string what, input bit may_be_lost, input int node,
                                  input logic [7:0] address, input logic [15:0] expected);
    packet_t response;
    bit      found;
    longint  start;
    u_ring.collect(tag, 4, found, response, start);
    if (found && response.count == 4) begin
      if (response.beat[1] != address || !response.beat[0][6] || {response.beat[2], response.beat[3]} != expected)
        fail($sformatf("%s: first read after the reset came back as %02x %02x %02x %02x, expected a served read of %04x",
                       what, response.beat[0], response.beat[1], response.beat[2], response.beat[3], expected));
      note($sformatf("%s: read in the first cycle after the reset was served", what));
    end else if (may_be_lost) begin
      note($sformatf("%s: read in the first cycle after the reset was lost (%0d beats came out)", what,
                     found ? response.count : 0));
    end else begin
      fail($sformatf("%s: read in the first cycle after the reset got %0d beats back", what,
                     found ? response.count : 0));
    end
  endtask

  task automatic run_resets();
    longint      beats;
    int          tag;
    int          second_tag;
    logic [15:0] value;
    power_up(1'b0);
    load_case(case_or("workload"));
    beats = 5 * BEATS_PER_LINE;
    configure(case_lines, case_rank, case_shift);
    traffic(beats, 10, 0, 90, 0);
    release_core("resets");

    // core_rst_n alone: the ring keeps serving, the core restarts
    wait_beats(0, 2 * BEATS_PER_LINE + 100);
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    #1;
    if (core_rst_out_n !== 1'b0)
      fail("resets: core_rst_out_n did not fall with core_rst_n");
    wait_ref(20);
    u_ring.expect_read(0, TOP_STATUS, top_status(1'b1, 1'b0), 1'b1);
    u_ring.expect_read(3, BAND_STATUS, 16'h0000, 1'b1);
    @(negedge ref_clk);
    first_cycle_read(2, BAND_FRAMES, tag);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    @(posedge core_rst_out_n);
    first_cycle_read(1, BAND_STALLS, second_tag);
    check_first_read(tag, "resets core_rst_n", 1'b0, 2, BAND_FRAMES, 16'h0000);
    check_first_read(second_tag, "resets core_rst_out_n", 1'b0, 1, BAND_STALLS, 16'h0000);
    finish_traffic("resets core_rst_n", 3.0);

    // PLL_CTRL.RESET alone, released by a write that is followed back to back by a read
    traffic(beats, 10, 0, 90, 0);
    @(negedge ref_clk);
    pulse_core_reset(RESET_MIN_REF_CYCLES * ref_period);
    wait_core_run(200000.0, "resets");
    wait_beats(0, 3 * BEATS_PER_LINE);
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0001, 1'b1);
    pll_ctrl = 16'h0001;
    wait_core_reset(20, "resets PLL_CTRL.RESET");
    core_takes_snapshot();
    wait_ref(10);
    pll_release_and_read();
    wait_lock(100000.0, "resets PLL_CTRL.RESET");
    wait_core_run(200000.0, "resets PLL_CTRL.RESET");
    finish_traffic("resets PLL_CTRL.RESET", 3.0);

    // ref_rst_n alone with a packet in flight: the ring outputs stay low, the core resets through the PLL
    traffic(beats, 10, 0, 90, 0);
    @(negedge ref_clk);
    pulse_core_reset(RESET_MIN_REF_CYCLES * ref_period);
    wait_core_run(200000.0, "resets");
    wait_beats(0, BEATS_PER_LINE + 500);
    @(negedge ref_clk);
    first_cycle_read(4, BAND_LINES, tag);
    wait_ref(6);
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    wait_core_reset(10, "resets ref_rst_n");
    wait_ref(8);
    @(negedge ref_clk);
    first_cycle_read(1, BAND_ID, tag);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    core_takes_snapshot();
    check_case_fits();
    check_first_read(tag, "resets ref_rst_n", 1'b1, 1, BAND_ID, BAND_ID_VALUE);
    u_ring.expect_read(1, BAND_LINES, LINES_RESET, 1'b1);
    u_ring.expect_read(0, TOP_PLL_CTRL, 16'h0000, 1'b1);
    wait_core_run(200000.0, "resets ref_rst_n");
    finish_traffic("resets ref_rst_n", 3.0);
    check_counters("resets", 1'b0);
    read_value(0, TOP_STATUS, value);
    if (value != top_status(1'b1, 1'b1))
      fail($sformatf("resets: STATUS %04x at the end, expected %04x", value, top_status(1'b1, 1'b1)));
  endtask

  // Clears PLL_CTRL.RESET with a read of PLL_CTRL right behind it, so that the read meets the first cycle after.
  task automatic pll_release_and_read();
    logic [7:0]     beats [4];
    int             write_tag;
    int             read_tag;
    packet_t        response;
    bit             found;
    longint         start;
    beats[0] = u_ring.header(1'b1, 1'b0, 3'b000, 3'd0);
    beats[1] = TOP_PLL_CTRL;
    beats[2] = 8'h00;
    beats[3] = 8'h00;
    u_ring.queue_packet(beats, 4, 1'b1, write_tag);
    beats[0] = u_ring.header(1'b0, 1'b0, 3'b000, 3'd0);
    beats[1] = TOP_PLL_CTRL;
    u_ring.queue_packet(beats, 4, 1'b0, read_tag);
    u_ring.collect(write_tag, 4, found, response, start);
    if (!found || response.count != 4 || !response.beat[0][6])
      fail("resets: the write that clears PLL_CTRL.RESET was not served");
    u_ring.collect(read_tag, 4, found, response, start);
    if (!found || response.count != 4 || !response.beat[0][6] || {response.beat[2], response.beat[3]} != 16'h0000)
      fail("resets: the read right after clearing PLL_CTRL.RESET did not return 0000");
    pll_ctrl = 16'h0000;
  endtask

  // RUN 8: RESET_MIN
  real reset_min_ns;

  task automatic pulse_kind(input int kind);
    case (kind)
      0: pulse_ref_reset(reset_min_ns);
      1: pulse_core_reset(reset_min_ns);
      default: pulse_both_resets(reset_min_ns);
    endcase
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "ref_rst_n";
      1: return "core_rst_n";
      default: return "both resets";
    endcase
  endfunction

  // Random reads, and writes of FLOW_SHIFT while it holds its reset value, left in flight. No write changes a value,
  // whether or not a reset cuts it off.
  task automatic random_ring_packets(input int count);
    logic [7:0] beats [4];
    int         tag;
    int         node;
    for (int i = 0; i < count; i++) begin
      node = $urandom_range(7);
      beats[0] = u_ring.header(1'b0, 1'b0, 3'b000, 3'(node));
      beats[1] = 8'($urandom_range(8));
      beats[2] = 8'h00;
      beats[3] = 8'h00;
      if (node >= 1 && node <= LANES && reg_shift == FLOW_SHIFT_RESET && $urandom_range(1)) begin
        beats[0][7] = 1'b1;
        beats[1]    = BAND_FLOW_SHIFT;
        beats[3]    = 8'(FLOW_SHIFT_RESET);
      end
      u_ring.queue_packet(beats, 4, 1'($urandom_range(1)), tag);
    end
  endtask

  task automatic registers_answer(input string what);
    u_ring.drain();
    wait_ref(RING_LATENCY + 8);
    u_ring.drop_old_responses();
    u_ring.expect_read(0, TOP_ID, TOP_ID_VALUE, 1'b1);
    u_ring.expect_read(0, TOP_STATUS, top_status(1'b1, 1'b1), 1'b1);
    for (int band = 0; band < LANES; band++) begin
      u_ring.expect_read(band + 1, BAND_LINES, 16'(reg_lines), 1'b1);
      u_ring.expect_read(band + 1, BAND_STATUS, 16'h0001, 1'b1);
    end
  endtask

  // A read of STATUS of node 0 or band 3 with the reset placed in successive core_clk phases across it. Status
  // crosses from the core into the ring domain, so a read across core_rst_n alone must be served with the value
  // of either side of the reset.
  task automatic sweep_status_read(input int kind, input real step, inout int points);
    int             tag;
    int             node;
    logic [7:0]     address;
    real            at;
    packet_t        response;
    bit             found;
    longint         start;
    logic [15:0]    value;
    for (real offset = -2.0 * ref_period; offset < 15.0 * ref_period; offset += step) begin
      node    = points % 2 == 0 ? LANES : 0;
      address = node == 0 ? TOP_STATUS : BAND_STATUS;
      @(negedge ref_clk);
      first_cycle_read(node, address, tag);
      at = $realtime + 1.5 * ref_period + offset;
      if (at > $realtime)
        #(at - $realtime);
      pulse_kind(kind);
      u_ring.collect(tag, 4, found, response, start);
      value = {response.beat[2], response.beat[3]};
      if (kind == 1) begin
        if (!found || response.count != 4 || !response.beat[0][6])
          fail($sformatf("reset_min: a read of node %0d STATUS was not served across core_rst_n %0.1f ns from its beat 0",
                         node, offset));
        if (node == 0 ? (value != top_status(1'b1, 1'b1) && value != top_status(1'b1, 1'b0))
                      : (value != 16'h0001 && value != 16'h0000))
          fail($sformatf("reset_min: node %0d STATUS read %04x across core_rst_n", node, value));
      end
      wait_core_run(300000.0, "reset_min status sweep");
      wait_ref(20);
      u_ring.drop_old_responses();
      u_ring.expect_read(node, address, node == 0 ? top_status(1'b1, 1'b1) : 16'h0001, 1'b1);
      points++;
    end
  endtask

  // One reset placed at a given core cycle after lane 0 accepted the last beat of line 4, with ring packets in flight.
  task automatic exchange_point(input int offset, input int kind, input real core_step);
    real at;
    wait_core_run(300000.0, "reset_min exchange");
    while (u_lane0.line_end_time[4] < 0.0)
      @(posedge ref_clk);
    at = u_lane0.line_end_time[4] + (real'(offset) + 0.31) * core_step;
    if (at - 6.0 * ref_period > $realtime)
      #(at - 6.0 * ref_period - $realtime);
    random_ring_packets(2);
    if (at > $realtime)
      #(at - $realtime);
    note($sformatf("reset_min: %s %0d cycles after line 4 (%s)", kind_name(kind), offset, lane_progress()));
    pulse_kind(kind);
  endtask

  task automatic run_reset_min();
    logic [15:0] value;
    int          wait_band0;
    int          points;
    real         core_step;

    reset_min_ns = RESET_MIN_REF_CYCLES * ref_period;
    power_up(1'b0);
    load_case(case_or("workload"));
    configure(case_lines, case_rank, case_shift);
    traffic(5 * BEATS_PER_LINE, 0, 0, 100, 0);
    release_core("reset_min");
    finish_traffic("reset_min first center", 1.0);
    read_value(1, BAND_EIG_WAIT_MAX, value);
    wait_band0 = value;
    core_step  = nominal_core_period();
    note($sformatf("reset_min: band 0 had its eigenvectors %0d cycles after line 4", wait_band0));

    // status reads, core_rst_n alone in every phase, the others more coarsely
    points = 0;
    traffic(0, 0, 0, 100, 0);
    sweep_status_read(1, core_step * 1.07, points);
    sweep_status_read(0, core_step * 3.9, points);
    sweep_status_read(2, core_step * 3.9, points);
    note($sformatf("reset_min: %0d resets across a status read", points));
    if (reg_lines != (case_lines & LINES_MASK) || reg_rank != case_rank || reg_shift != case_shift)
      configure(case_lines, case_rank, case_shift);

    // the exchange after line 4: random traffic across the covariance transfer, full rate (lanes in step) across
    // band 0's eigenvector transfer
    traffic(5 * BEATS_PER_LINE, 15, 2, 85, 1);
    @(negedge ref_clk);
    pulse_core_reset(reset_min_ns);
    check_case_fits();
    exchange_point(6, 1, core_step);
    exchange_point(22, 2, core_step);
    exchange_point(38, 0, core_step);
    traffic(5 * BEATS_PER_LINE, 0, 0, 100, 0);
    exchange_point(wait_band0 - 7, 1, core_step);
    exchange_point(wait_band0 - 4, 0, core_step);
    exchange_point(wait_band0 - 1, 2, core_step);

    // afterwards the design works as from reset
    wait_core_run(300000.0, "reset_min");
    check_case_fits();
    registers_answer("reset_min");
    finish_traffic("reset_min after the exchange resets", 1.0);
    check_counters("reset_min", 1'b1);
  endtask

  // RUN 9: REGISTERS
  typedef struct {
    logic [7:0]  address;
    logic [15:0] mask;
  } writable_t;

  function automatic logic [15:0] register_value(input int node, input logic [7:0] address);
    if (node == 0) begin
      case (address)
        TOP_ID:       return TOP_ID_VALUE;
        TOP_PLL_CTRL: return pll_ctrl;
        TOP_REF_DIV:  return ref_div;
        TOP_FB_DIV:   return fb_div;
        TOP_POST_DIV: return post_div;
        default:      return 16'h0000;
      endcase
    end
    case (address)
      BAND_ID:         return BAND_ID_VALUE;
      BAND_LINES:      return 16'(reg_lines);
      BAND_RANK:       return 16'(reg_rank);
      BAND_FLOW_SHIFT: return 16'(reg_shift);
      default:         return 16'h0000;
    endcase
  endfunction

  // Queued back to back, answered in order.
  typedef struct {
    bit          write;
    logic [2:0]  hop;
    logic [7:0]  address;
    logic [15:0] data;
    logic        ack_in;
    logic [2:0]  spare;
    logic        expected_ack;
    logic [15:0] expected_data;
  } request_t;

  task automatic burst(input request_t requests [$], input string what);
    logic [7:0]     beats [4];
    int             tags [$];
    int             tag;
    packet_t        response;
    bit             found;
    longint         start;
    foreach (requests[i]) begin
      beats[0] = u_ring.header(requests[i].write, requests[i].ack_in, requests[i].spare, requests[i].hop);
      beats[1] = requests[i].address;
      beats[2] = requests[i].data[15:8];
      beats[3] = requests[i].data[7:0];
      u_ring.queue_packet(beats, 4, i + 1 < requests.size(), tag);
      tags.push_back(tag);
    end
    foreach (requests[i]) begin
      u_ring.collect(tags[i], 4, found, response, start);
      if (!found || response.count != 4)
        fail($sformatf("%s: packet %0d of a burst got %0d beats back", what, i, found ? response.count : 0));
      beats[0] = u_ring.header(requests[i].write, requests[i].ack_in, requests[i].spare, requests[i].hop);
      u_ring.check_header($sformatf("%s packet %0d", what, i), beats[0], response.beat[0]);
      if (response.beat[1] != requests[i].address || response.beat[0][6] !== requests[i].expected_ack
          || {response.beat[2], response.beat[3]} !== requests[i].expected_data)
        fail($sformatf("%s: packet %0d (%s HOP %0d address %02x) came back with ACK %b data %02x%02x, expected ACK %b data %04x",
                       what, i, requests[i].write ? "write" : "read", requests[i].hop, requests[i].address,
                       response.beat[0][6], response.beat[2], response.beat[3], requests[i].expected_ack,
                       requests[i].expected_data));
    end
  endtask

  function automatic request_t request(input bit write, input int hop, input logic [7:0] address,
                                       input logic [15:0] data, input logic expected_ack,
                                       input logic [15:0] expected_data);
    request_t item;
    item.write         = write;
    item.hop           = 3'(hop);
    item.address       = address;
    item.data          = data;
    item.ack_in        = 1'b0;
    item.spare         = 3'b000;
    item.expected_ack  = expected_ack;
    item.expected_data = expected_data;
    return item;
  endfunction

  // Every register of every node, read back to back, with STATUS as given and the counters at zero.
  task automatic check_all_registers(input string what, input logic [15:0] status, input logic [15:0] band_status);
    request_t requests [$];
    for (int address = 0; address < TOP_REGISTERS; address++)
      requests.push_back(request(1'b0, 0, 8'(address), 16'h0000, 1'b1,
                                 address == TOP_STATUS ? status : register_value(0, 8'(address))));
    for (int node = 1; node <= LANES; node++)
      for (int address = 0; address < BAND_REGISTERS; address++)
        requests.push_back(request(1'b0, node, 8'(address), 16'h0000, 1'b1,
                                   address == BAND_STATUS ? band_status : register_value(node, 8'(address))));
    burst(requests, $sformatf("registers %s", what));
    note($sformatf("registers: %s, every register reads as expected", what));
  endtask

  // Walking ones, all ones and all zeros, each write followed by its read in the next packet.
  task automatic walk_register(input int node, input logic [7:0] address, input logic [15:0] mask);
    request_t    requests [$];
    logic [15:0] pattern;
    for (int bit_index = 0; bit_index <= 17; bit_index++) begin
      pattern = bit_index < 16 ? 16'(1) << bit_index : bit_index == 16 ? 16'hFFFF : 16'h0000;
      requests.push_back(request(1'b1, node, address, pattern, 1'b1, pattern));
      requests.push_back(request(1'b0, node, address, 16'h0000, 1'b1, pattern & mask));
    end
    burst(requests, $sformatf("registers walking ones through node %0d address %02x", node, address));
    if (node == 0 && address == TOP_PLL_CTRL)
      pll_ctrl = 16'h0000;
  endtask

  // A packet of fewer than four beats comes back as it went, with HOP decremented, ACK decided once beat 1 has
  // arrived, and read data as far as it went. It writes nothing.
  task automatic cut_packet(input bit write, input int node, input logic [7:0] address, input logic [15:0] data,
                            input int count, input logic expected_ack, input logic [15:0] value);
    logic [7:0]     beats [4];
    int             tag;
    packet_t        response;
    bit             found;
    longint         start;
    string          what;
    what = $sformatf("a %s of node %0d address %02x cut after %0d beats", write ? "write" : "read", node, address,
                     count);
    beats[0] = u_ring.header(write, 1'b0, 3'b000, 3'(node));
    beats[1] = address;
    beats[2] = data[15:8];
    beats[3] = data[7:0];
    u_ring.queue_packet(beats, count, 1'b0, tag);
    u_ring.collect(tag, count, found, response, start);
    if (!found || response.count != count)
      fail($sformatf("registers: %s came back with %0d beats", what, found ? response.count : 0));
    u_ring.check_header(what, beats[0], response.beat[0]);
    if (count > 1 && response.beat[0][6] !== expected_ack)
      fail($sformatf("registers: %s came back with ACK %b", what, response.beat[0][6]));
    if (count > 1 && response.beat[1] != address)
      fail($sformatf("registers: %s came back with address %02x", what, response.beat[1]));
    if (count > 2 && response.beat[2] != (write ? data[15:8] : value[15:8]))
      fail($sformatf("registers: %s came back with beat 2 %02x", what, response.beat[2]));
  endtask

  task automatic run_registers();
    writable_t   band_writable [3];
    request_t    requests [$];
    logic [15:0] value;

    band_writable[0] = '{BAND_LINES, LINES_MASK};
    band_writable[1] = '{BAND_RANK, RANK_MASK};
    band_writable[2] = '{BAND_FLOW_SHIFT, FLOW_SHIFT_MASK};

    // reset values with the core held in reset, then running
    power_up(1'b0);
    wait_lock(100000.0, "registers");
    check_all_registers("after reset, core_rst_n low", top_status(1'b1, 1'b0), 16'h0000);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    wait_core_run(200000.0, "registers");
    wait_ref(20);
    check_all_registers("core running", top_status(1'b1, 1'b1), 16'h0001);

    // walking ones through every writable band register
    for (int node = 1; node <= LANES; node++)
      foreach (band_writable[i]) begin
        walk_register(node, band_writable[i].address, band_writable[i].mask);
        u_ring.expect_write(node, band_writable[i].address, register_value(node, band_writable[i].address), 1'b1);
      end

    // divider writes are refused while PLL_CTRL.RESET is 0
    u_ring.expect_write(0, TOP_REF_DIV, 16'hFFFF, 1'b0);
    u_ring.expect_write(0, TOP_FB_DIV, 16'h0000, 1'b0);
    u_ring.expect_write(0, TOP_POST_DIV, 16'h0003, 1'b0);
    check_all_registers("divider writes without PLL reset", top_status(1'b1, 1'b1), 16'h0001);

    // PLL_CTRL, then the dividers under PLL reset
    walk_register(0, TOP_PLL_CTRL, PLL_CTRL_MASK);
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0001, 1'b1);
    pll_ctrl = 16'h0001;
    wait_core_reset(20, "registers PLL_CTRL.RESET");
    core_takes_snapshot();
    walk_register(0, TOP_REF_DIV, REF_DIV_MASK);
    walk_register(0, TOP_FB_DIV, FB_DIV_MASK);
    walk_register(0, TOP_POST_DIV, POST_DIV_MASK);
    u_ring.expect_write(0, TOP_REF_DIV, REF_DIV_RESET, 1'b1);
    u_ring.expect_write(0, TOP_FB_DIV, FB_DIV_RESET, 1'b1);
    u_ring.expect_write(0, TOP_POST_DIV, POST_DIV_RESET, 1'b1);
    wait_ref(20);
    check_all_registers("PLL held in reset", top_status(1'b0, 1'b0), 16'h0000);
    u_ring.expect_write(0, TOP_PLL_CTRL, 16'h0000, 1'b1);
    pll_ctrl = 16'h0000;
    wait_lock(100000.0, "registers relock");
    wait_core_run(200000.0, "registers relock");

    // read-only registers refuse writes
    for (int address = 0; address < TOP_REGISTERS; address++)
      if (address == TOP_ID || address == TOP_STATUS || address == TOP_SOLVE_MAX)
        u_ring.expect_write(0, 8'(address), 16'hFFFF, 1'b0);
    for (int node = 1; node <= LANES; node++)
      for (int address = 0; address < BAND_REGISTERS; address++)
        if (address == BAND_ID || address >= BAND_STATUS)
          u_ring.expect_write(node, 8'(address), 16'hFFFF, 1'b0);
    wait_ref(20);
    check_all_registers("writes to read-only registers", top_status(1'b1, 1'b1), 16'h0001);

    // packets that address no node: HOP 5 to 7, ACK and bits [5:3] pass unchanged
    for (int hop = RING_NODES; hop < 8; hop++) begin
      logic ack;
      u_ring.access(1'b0, 3'(hop), BAND_LINES, 16'hA5C3, 1'(hop & 1), 3'(hop), ack, value);
      if (ack !== 1'(hop & 1) || value != 16'hA5C3)
        fail($sformatf("registers: a read with HOP %0d came back with ACK %b data %04x, expected it unchanged", hop,
                       ack, value));
      u_ring.access(1'b1, 3'(hop), BAND_LINES, 16'h0FFF, 1'(hop & 1), 3'b000, ack, value);
      if (ack !== 1'(hop & 1))
        fail($sformatf("registers: a write with HOP %0d came back with ACK %b", hop, ack));
    end
    check_all_registers("packets for no node", top_status(1'b1, 1'b1), 16'h0001);

    // back to back: a write and the read of it in the next packet, across every node
    requests.delete();
    requests.push_back(request(1'b1, 1, BAND_LINES, 16'h0123, 1'b1, 16'h0123));
    requests.push_back(request(1'b0, 1, BAND_LINES, 16'h0000, 1'b1, 16'h0123));
    requests.push_back(request(1'b1, 4, BAND_RANK, 16'h0001, 1'b1, 16'h0001));
    requests.push_back(request(1'b0, 4, BAND_RANK, 16'h0000, 1'b1, 16'h0001));
    requests.push_back(request(1'b0, 0, TOP_ID, 16'h0000, 1'b1, TOP_ID_VALUE));
    requests.push_back(request(1'b1, 2, BAND_FLOW_SHIFT, 16'h001F, 1'b1, 16'h001F));
    requests.push_back(request(1'b0, 3, BAND_ID, 16'h0000, 1'b1, BAND_ID_VALUE));
    requests.push_back(request(1'b0, 2, BAND_FLOW_SHIFT, 16'h0000, 1'b1, 16'h001F));
    requests.push_back(request(1'b1, 0, TOP_FB_DIV, 16'h0011, 1'b0, 16'h0011));
    requests.push_back(request(1'b0, 0, TOP_FB_DIV, 16'h0000, 1'b1, FB_DIV_RESET));
    requests.push_back(request(1'b1, 1, BAND_LINES, 16'h0100, 1'b1, 16'h0100));
    requests.push_back(request(1'b1, 4, BAND_RANK, 16'h0002, 1'b1, 16'h0002));
    requests.push_back(request(1'b1, 2, BAND_FLOW_SHIFT, 16'h000C, 1'b1, 16'h000C));
    burst(requests, "registers back to back");
    check_all_registers("back-to-back packets", top_status(1'b1, 1'b1), 16'h0001);

    // packets cut short write nothing
    cut_packet(1'b1, 2, BAND_LINES, 16'h0ABC, 3, 1'b1, 16'h0000);
    cut_packet(1'b1, 3, BAND_RANK, 16'h0001, 2, 1'b1, 16'h0000);
    cut_packet(1'b1, 0, TOP_PLL_CTRL, 16'h0001, 3, 1'b1, 16'h0000);
    cut_packet(1'b1, 0, TOP_FB_DIV, 16'h0011, 3, 1'b0, 16'h0000);
    cut_packet(1'b1, 1, BAND_STALLS, 16'h0011, 2, 1'b0, 16'h0000);
    cut_packet(1'b0, 1, BAND_ID, 16'h0000, 3, 1'b1, BAND_ID_VALUE);
    cut_packet(1'b0, 0, TOP_ID, 16'h0000, 2, 1'b1, TOP_ID_VALUE);
    cut_packet(1'b0, 3, 8'h40, 16'h0000, 3, 1'b0, 16'h0000);
    cut_packet(1'b0, 4, BAND_FLOW_SHIFT, 16'h0000, 1, 1'b0, 16'h0000);
    check_all_registers("packets cut short", top_status(1'b1, 1'b1), 16'h0001);

    // every unimplemented address, in bypass with the PLL in reset to keep the simulation short
    power_up(1'b1);
    stop_pll();
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    snapshot_loads();
    core_takes_snapshot();
    wait_core_run(200000.0, "registers bypass");
    wait_ref(20);
    check_all_registers("bypass", top_status(1'b0, 1'b1), 16'h0001);
    for (int node = 0; node <= LANES; node++) begin
      for (int address = (node == 0 ? TOP_REGISTERS : BAND_REGISTERS); address < 256; address += 16) begin
        requests.delete();
        for (int offset = 0; offset < 16 && address + offset < 256; offset++) begin
          requests.push_back(request(1'b1, node, 8'(address + offset), 16'hFFFF, 1'b0, 16'hFFFF));
          requests.push_back(request(1'b0, node, 8'(address + offset), 16'h5A5A, 1'b0, 16'h0000));
        end
        burst(requests, $sformatf("registers node %0d unimplemented addresses", node));
      end
    end
    check_all_registers("writes to unimplemented addresses", top_status(1'b0, 1'b1), 16'h0001);

    // test_mode, set while both resets are low: ref_clk drives the core, the PLL stays in reset. The lane rules
    // against core_rst_out_n are not checked here, since no traffic runs in scan test.
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    pll_bypass = 1'b0;
    test_mode  = 1'b1;
    disarm_lanes();
    repeat (RESET_MIN_REF_CYCLES) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    check_lanes_closed("registers test_mode", 4);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    wait_core_run(20.0 * ref_period, "registers test_mode");
    wait_ref(100);
    bypass_mode = 1'b1;
    check_all_registers("test_mode", top_status(1'b0, 1'b1), 16'h0001);
    check_core_clock("registers test_mode");
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    test_mode = 1'b0;
    wait_ref(RESET_MIN_REF_CYCLES);
  endtask

  // RUN 1 AFTER THE MEASUREMENT
  // The sign-off of ecf_band runs this bench's workload run alone, so once the rate is measured, the same run
  // restarts the core at LINES = 69 into a frame of 14 lines with gaps and flow stalls, reads the counters across
  // long core resets, and checks the lanes in test_mode.
  localparam int LONG_RESET_CYCLES = 24;     // ref_clk cycles, beyond the 16 by which a counter read may lag
  localparam int LINES_WIDE        = 69;     // bit 6 set, and no run completes such a frame

  task automatic after_measurement();
    logic [15:0] value;
    set_rate_mark(-1);

    // RANK = 3 is used as rank 2, so only the read-back tells it from the reset value
    write_bands(BAND_LINES, 16'(LINES_WIDE));
    write_bands(BAND_RANK, 16'h0003);
    reg_lines = LINES_WIDE;
    reg_rank  = 3;
    counters_across_reset("workload long reset", 1'b0);

    // Every window of long_frame lies in the core's first frame of 69 lines. Band 0's flow lane stops in centers 2,
    // 3 and 9 until lines 6, 7 and 13 have reached the stalled pixel in the center's buffer, where they must wait.
    // Center 9 is the second center in buffer 1 since the reset, so its stall shows whether the release of center 5
    // left that buffer's interlock armed again.
    load_case("long_frame");
    traffic(frame_beats(), 25, 1, 80, 0);
    u_lane0.stall_word.push_back(200);
    u_lane0.stall_length.push_back(6000);
    u_lane0.stall_word.push_back(PIXELS_PER_LINE + 100);
    u_lane0.stall_length.push_back(3000);
    u_lane0.stall_word.push_back(7 * PIXELS_PER_LINE + 100);
    u_lane0.stall_length.push_back(3000);
    check_case_fits();
    finish_traffic("workload LINES 69", 2.0);
    if (u_lane0.stall_word.size() != 0)
      fail("workload LINES 69: a planned stall of flow lane 0 did not happen");
    check_counters("workload LINES 69", 1'b0);
    read_value(1, BAND_STALLS, value);
    if (value == 0)
      fail("workload LINES 69: band 0 STALLS 0, although lines 6, 7 and 13 had to wait for the stalled projection");
    for (int node = 1; node <= LANES; node++) begin
      u_ring.expect_read(node, BAND_LINES, 16'(LINES_WIDE), 1'b1);
      u_ring.expect_read(node, BAND_RANK, 16'h0003, 1'b1);
    end

    counters_across_reset("workload second long reset", 1'b1);
    test_mode_lanes("workload test_mode");
  endtask

  // No lane accepts a beat or offers a word in any of the given core cycles.
  task automatic check_lanes_closed(input string what, input int cycles);
    repeat (cycles) begin
      @(posedge core_clk_out);
      if (samp_ready !== 4'b0000 || flow_valid !== 4'b0000)
        fail($sformatf("%s: samp_ready %b, flow_valid %b while the core is in reset", what, samp_ready,
                       flow_valid));
    end
  endtask

  // core_rst_n stays low for LONG_RESET_CYCLES. Reads of the band counters then go in back to back from before it
  // rises, so that beat 2 reaches band 3, band 2 (band 1 when asked) and band 0 in the fifth to seventh ref_clk
  // cycle after the rising edge, where the status crossing has just restarted, and then every band once more.
  // The core held nothing but zeros in the 16 cycles before any of them, so every read must return zero.
  task automatic counters_across_reset(input string what, input bit band1_early);
    request_t requests [$];
    requests.push_back(request(1'b0, 4, BAND_FRAMES, 16'h0000, 1'b1, 16'h0000));
    requests.push_back(request(1'b0, band1_early ? 2 : 3, BAND_EIG_WAIT_MAX, 16'h0000, 1'b1, 16'h0000));
    requests.push_back(request(1'b0, 1, BAND_EIG_WAIT_MAX, 16'h0000, 1'b1, 16'h0000));
    requests.push_back(request(1'b0, 1, BAND_FRAMES, 16'h0000, 1'b1, 16'h0000));
    requests.push_back(request(1'b0, 1, BAND_STALLS, 16'h0000, 1'b1, 16'h0000));
    for (int node = 2; node <= LANES; node++)
      requests.push_back(request(1'b0, node, BAND_STALLS, 16'h0000, 1'b1, 16'h0000));
    traffic(0, 0, 0, 100, 0);
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    wait_ref(LONG_RESET_CYCLES - 8);
    @(negedge ref_clk);
    fork
      burst(requests, what);
      begin
        wait_ref(7);
        @(negedge ref_clk);
        core_rst_n = 1'b1;
        snapshot_loads();
        core_takes_snapshot();
      end
    join
    wait_core_run(200000.0, what);
    note($sformatf("%s: every counter read zero across the release", what));
  endtask

  // test_mode is set while both resets are low. The reset synchronizers are then bypassed, so every core domain
  // follows core_rst_n at once.
  task automatic test_mode_lanes(input string what);
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    pll_bypass  = 1'b0;
    test_mode   = 1'b1;
    bypass_mode = 1'b1;
    disarm_lanes();
    repeat (RESET_MIN_REF_CYCLES) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ring_reset_values();
    check_lanes_closed($sformatf("%s, ref_rst_n released", what), 8);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    wait_ref(20);
    for (int node = 1; node <= LANES; node++)
      u_ring.expect_read(node, BAND_STATUS, 16'h0001, 1'b1);
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    check_lanes_closed($sformatf("%s, core_rst_n pulse", what), RESET_MIN_REF_CYCLES);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    wait_ref(20);
    @(negedge ref_clk);
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #(ref_period / 4.0);
    test_mode = 1'b0;
    wait_ref(RESET_MIN_REF_CYCLES);
    note($sformatf("%s: lanes closed while core_rst_n was low", what));
  endtask

  // RUNS 10 TO 12
  task automatic run_plain(input string name, input bit bypass);
    run_case(case_or(name), bypass, 0, 0, 100, 0, 1.0);
    if (bypass) begin
      logic [15:0] value;
      read_value(0, TOP_STATUS, value);
      if (value != top_status(1'b0, 1'b1))
        fail($sformatf("%s: STATUS %04x in bypass with the PLL in reset, expected %04x", name, value,
                       top_status(1'b0, 1'b1)));
    end
  endtask

  // RUN SELECTION
  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    limit_ns = 50.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns (%s)", test_name, limit_ns, lane_progress()));
      end
    join_none
    #1;
    note($sformatf("run %s, seed %0d, ref_clk period %0.3f ns", test_name, seed, ref_period));
    case (test_name)
      "workload":      run_workload();
      "stalls":        run_stalls();
      "r2_flow_stall": run_flow_stall();
      "r3_config":     run_config();
      "lines5":        run_lines5();
      "r6_pll":        run_pll();
      "resets":        run_resets();
      "reset_min":     run_reset_min();
      "registers":     run_registers();
      "extremes":      run_plain("extremes", 1'b0);
      "r1_tissue":     run_plain("r1_tissue", 1'b0);
      "rank1":         run_plain("rank1", 1'b1);
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("run %s done, %0d core_clk_out cycles", test_name, core_edges));
    $display("BENCH PASS");
    $finish;
  end

endmodule
