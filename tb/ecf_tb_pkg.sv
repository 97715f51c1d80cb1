package ecf_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // FRAME GEOMETRY
  localparam int LANES           = 4;
  localparam int BEATS_PER_PIXEL = 4;
  localparam int PIXELS_PER_LINE = 256;
  localparam int BEATS_PER_LINE  = PIXELS_PER_LINE * BEATS_PER_PIXEL;
  localparam int MAX_BEATS       = 32768;     // case memory per lane
  localparam int MAX_FLOWS       = 8192;

  // RING
  localparam int RING_NODES   = 5;
  localparam int RING_LATENCY = 2 * RING_NODES;

  // TOP REGISTERS (NODE 0)
  localparam logic [7:0] TOP_ID        = 8'h00;
  localparam logic [7:0] TOP_PLL_CTRL  = 8'h01;
  localparam logic [7:0] TOP_REF_DIV   = 8'h02;
  localparam logic [7:0] TOP_FB_DIV    = 8'h03;
  localparam logic [7:0] TOP_POST_DIV  = 8'h04;
  localparam logic [7:0] TOP_STATUS    = 8'h05;
  localparam logic [7:0] TOP_SOLVE_MAX = 8'h06;
  localparam int         TOP_REGISTERS = 7;

  localparam logic [15:0] TOP_ID_VALUE       = 16'hEC01;
  localparam logic [15:0] REF_DIV_RESET      = 16'h0001;
  localparam logic [15:0] FB_DIV_RESET       = 16'h002E;
  localparam logic [15:0] POST_DIV_RESET     = 16'h000A;
  localparam logic [15:0] REF_DIV_MASK       = 16'h001F;
  localparam logic [15:0] FB_DIV_MASK        = 16'h00FF;
  localparam logic [15:0] POST_DIV_MASK      = 16'h000F;
  localparam logic [15:0] PLL_CTRL_MASK      = 16'h0001;
  localparam logic [15:0] TOP_STATUS_MASK    = 16'h0007;

  localparam int STATUS_LOCK     = 0;
  localparam int STATUS_CORE_RUN = 1;
  localparam int STATUS_BYPASS   = 2;

  // BAND REGISTERS (NODES 1 TO 4)
  localparam logic [7:0] BAND_ID           = 8'h00;
  localparam logic [7:0] BAND_LINES        = 8'h01;
  localparam logic [7:0] BAND_RANK         = 8'h02;
  localparam logic [7:0] BAND_FLOW_SHIFT   = 8'h03;
  localparam logic [7:0] BAND_STATUS       = 8'h04;
  localparam logic [7:0] BAND_FRAMES       = 8'h05;
  localparam logic [7:0] BAND_STALLS       = 8'h06;
  localparam logic [7:0] BAND_EIG_WAIT_MAX = 8'h07;
  localparam int         BAND_REGISTERS    = 8;

  localparam logic [15:0] BAND_ID_VALUE     = 16'hEC10;
  localparam logic [15:0] LINES_RESET       = 16'h0100;
  localparam logic [15:0] RANK_RESET        = 16'h0002;
  localparam logic [15:0] FLOW_SHIFT_RESET  = 16'h000C;
  localparam logic [15:0] LINES_MASK        = 16'h0FFF;
  localparam logic [15:0] RANK_MASK         = 16'h0003;
  localparam logic [15:0] FLOW_SHIFT_MASK   = 16'h001F;
  localparam logic [15:0] BAND_STATUS_MASK  = 16'h0001;

  // LIMITS
  localparam int SOLVE_LIMIT    = 448;
  localparam int EIG_WAIT_LIMIT = 2048;
  localparam int RESET_MIN_REF_CYCLES = 4;

  typedef struct {
    int         count;
    logic [7:0] beat [4];
  } packet_t;

  function automatic int effective_lines(int lines);
    return (lines & 32'hFFF) < 5 ? 5 : (lines & 32'hFFF);
  endfunction

  function automatic int effective_rank(int rank);
    return (rank & 3) == 1 ? 1 : 2;
  endfunction

  // Flow words that the first beats of a run give, counting only windows whose last line is complete.
  function automatic longint flows_for_beats(longint beats, int lines);
    longint frame_beats;
    longint whole_frames;
    longint lines_done;
    frame_beats  = longint'(lines) * BEATS_PER_LINE;
    whole_frames = beats / frame_beats;
    lines_done   = (beats % frame_beats) / BEATS_PER_LINE;
    return whole_frames * (lines - 4) * PIXELS_PER_LINE + (lines_done > 4 ? lines_done - 4 : 0) * PIXELS_PER_LINE;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  task automatic note(input string text);
    $display("%12.3f ns  %s", $realtime, text);
  endtask

endpackage
