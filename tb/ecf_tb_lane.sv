module ecf_tb_lane
  import ecf_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,      // core_rst_out_n of the design
  output logic        samp_valid,
  output logic [31:0] samp_data,
  input  logic        samp_ready,
  input  logic        flow_valid,
  input  logic [15:0] flow_data,
  output logic        flow_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // CASE MEMORY
  // Bit 32 (16) stays set in words that the case file did not fill.
  logic [32:0] samp_memory [MAX_BEATS];
  logic [16:0] flow_memory [MAX_FLOWS];
  int          case_lines;
  int          case_beats;
  int          case_flows;

  // TRAFFIC CONTROL
  longint beat_limit;          // beats offered after each restart
  int     gap_percent;         // chance of an idle cycle before a beat
  int     long_gap_percent;    // chance that an idle cycle starts a long gap
  int     ready_percent;       // chance of flow_ready per cycle, 100 for always
  int     long_stall_permille; // chance per cycle that flow_ready starts a long stall
  longint stall_word [$];      // flow_ready low right after these words are taken
  int     stall_length [$];
  longint mark_pixel;          // pixel that starts the rate window, -1 for none

  bit     armed;               // set once the bench has applied reset

  // PROGRESS
  longint beats_taken;
  longint words_taken;
  longint words_expected;
  real    line_end_time [64];  // acceptance of each line's last beat since restart
  real    pixel_time [$];      // pixel completions from the mark on

  initial begin
    for (int i = 0; i < MAX_BEATS; i++)
      samp_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_FLOWS; i++)
      flow_memory[i] = {1'b1, 16'h0};
    case_lines          = 0;
    case_beats          = 0;
    case_flows          = 0;
    beat_limit          = 0;
    gap_percent         = 0;
    long_gap_percent    = 0;
    ready_percent       = 100;
    long_stall_permille = 0;
    mark_pixel          = -1;
    armed               = 1'b0;
    beats_taken         = 0;
    words_taken         = 0;
    words_expected      = 0;
  end

  function automatic int lane_seed(input int stream);
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value * 7919 + LANE * 31 + stream;
  endfunction

  task automatic load(input string directory, input string name, input int lines, input int beats, input int flows);
    if (beats > MAX_BEATS || flows > MAX_FLOWS)
      fail($sformatf("case %s: %0d beats and %0d flow words do not fit the bench's memory", name, beats, flows));
    for (int i = 0; i < MAX_BEATS; i++)
      samp_memory[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_FLOWS; i++)
      flow_memory[i] = {1'b1, 16'h0};
    $readmemh($sformatf("%s/%s.samp%0d.hex", directory, name, LANE), samp_memory);
    $readmemh($sformatf("%s/%s.flow%0d.hex", directory, name, LANE), flow_memory);
    if (samp_memory[beats - 1][32] || (beats < MAX_BEATS && !samp_memory[beats][32]))
      fail($sformatf("case %s lane %0d: the sample file does not hold exactly %0d beats", name, LANE, beats));
    if ((flows > 0 && flow_memory[flows - 1][16]) || (flows < MAX_FLOWS && !flow_memory[flows][16]))
      fail($sformatf("case %s lane %0d: the flow file does not hold exactly %0d words", name, LANE, flows));
    case_lines = lines;
    case_beats = beats;
    case_flows = flows;
  endtask

  task automatic set_traffic(input longint beats, input int gap, input int long_gap, input int ready,
                             input int long_stall);
    beat_limit          = beats;
    words_expected      = beats > 0 ? flows_for_beats(beats, case_lines) : 0;
    gap_percent         = gap;
    long_gap_percent    = long_gap;
    ready_percent       = ready;
    long_stall_permille = long_stall;
  endtask

  function automatic bit done();
    return beats_taken == beat_limit && words_taken == words_expected;
  endfunction

  // SAMPLE LANE
  int idle_left;

  function automatic bit wants_idle();
    if (idle_left > 0) begin
      idle_left--;
      return 1'b1;
    end
    if (gap_percent == 0 || $urandom_range(99) >= gap_percent)
      return 1'b0;
    if (long_gap_percent > 0 && $urandom_range(99) < long_gap_percent)
      idle_left = $urandom_range(200, 20);
    return 1'b1;
  endfunction

  task automatic offer(input bit at_release);
    if (beats_taken < beat_limit && (at_release || !wants_idle())) begin
      samp_valid <= 1'b1;
      samp_data  <= samp_memory[beats_taken % case_beats][31:0];
    end else begin
      samp_valid <= 1'b0;
      samp_data  <= 32'h0;
    end
  endtask

  task automatic restart_lane();
    beats_taken = 0;
    idle_left   = 0;
    line_end_time = '{default: -1.0};
    pixel_time.delete();
  endtask

  // The upstream drops valid as soon as the core is in reset, restarts its frame, and offers beat 0 in the first
  // cycle after core_rst_out_n rises.
  bit lane_started = 1'b0;

  always begin
    if (!lane_started) begin
      void'($urandom(lane_seed(0)));
      samp_valid   = 1'b0;
      samp_data    = 32'h0;
      idle_left    = 0;
      lane_started = 1'b1;
    end
    if (!core_rst_n) begin
      samp_valid <= 1'b0;
      samp_data  <= 32'h0;
      restart_lane();
      @(posedge core_rst_n);
      offer(1'b1);
    end
    @(posedge core_clk or negedge core_rst_n);
    if (core_rst_n && samp_valid && samp_ready) begin
      beats_taken++;
      if (beats_taken % BEATS_PER_LINE == 0 && beats_taken / BEATS_PER_LINE <= 64)
        line_end_time[beats_taken / BEATS_PER_LINE - 1] = $realtime;
      if (beats_taken % BEATS_PER_PIXEL == 0 && mark_pixel >= 0 && beats_taken / BEATS_PER_PIXEL > mark_pixel)
        pixel_time.push_back($realtime);
      offer(1'b0);
    end else if (core_rst_n && !samp_valid) begin
      offer(1'b0);
    end
  end

  // FLOW LANE
  bit          in_reset;
  bit          pending;
  logic [15:0] pending_data;
  int          stall_left;

  task automatic check_word();
    logic [16:0] expected;
    if (words_taken >= words_expected)
      fail($sformatf("lane %0d: flow word %04x beyond the %0d expected since the last restart", LANE, flow_data,
                     words_expected));
    expected = flow_memory[words_taken % case_flows];
    if (expected[16] || flow_data !== expected[15:0])
      fail($sformatf("lane %0d: flow word %0d (frame %0d, center %0d, pixel %0d) is %04x, expected %04x", LANE,
                     words_taken, words_taken / ((case_lines - 4) * PIXELS_PER_LINE),
                     (words_taken % ((case_lines - 4) * PIXELS_PER_LINE)) / PIXELS_PER_LINE + 2,
                     words_taken % PIXELS_PER_LINE, flow_data, expected[15:0]));
    words_taken++;
    if (stall_word.size() > 0 && stall_word[0] == words_taken - 1) begin
      stall_left = stall_length[0];
      void'(stall_word.pop_front());
      void'(stall_length.pop_front());
    end
  endtask

  bit flow_started = 1'b0;
  bit core_clocked = 1'b0;     // a core_clk edge has passed

  // Words are checked at the rising edge where valid and ready meet. flow_ready for the next cycle follows.
  // The first core_clk edge of a run is not judged. From a random start, a reset that is already low at time 0
  // gives the simulator no falling edge, so the core registers hold their start values until that edge.
  always begin
    if (!flow_started) begin
      void'($urandom(lane_seed(1)));
      flow_ready   = 1'b1;
      in_reset     = 1'b1;
      pending      = 1'b0;
      stall_left   = 0;
      flow_started = 1'b1;
    end
    @(posedge core_clk);
    if (!armed || !core_clocked) begin
      in_reset = 1'b1;
      pending  = 1'b0;
    end else if (!core_rst_n) begin
      if (samp_ready || flow_valid)
        fail($sformatf("lane %0d: samp_ready %b, flow_valid %b while core_rst_out_n is low", LANE, samp_ready,
                       flow_valid));
      in_reset = 1'b1;
      pending  = 1'b0;
    end else begin
      if (in_reset) begin
        in_reset    = 1'b0;
        words_taken = 0;
        stall_left  = 0;
      end
      if (pending && (!flow_valid || flow_data !== pending_data))
        fail($sformatf("lane %0d: flow word %04x was withdrawn or changed before it was taken", LANE, pending_data));
      pending = 1'b0;
      if (flow_valid && flow_ready) begin
        check_word();
      end else if (flow_valid) begin
        pending      = 1'b1;
        pending_data = flow_data;
      end
    end
    core_clocked = 1'b1;

    // next flow_ready
    if (stall_left > 0) begin
      flow_ready <= 1'b0;
      stall_left--;
    end else if (long_stall_permille > 0 && $urandom_range(999) < long_stall_permille) begin
      flow_ready <= 1'b0;
      stall_left = $urandom_range(300, 20);
    end else begin
      flow_ready <= (ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < ready_percent);
    end
  end

endmodule
