// Behavioural model of the clock multiplier, for simulation only.
module ecf_pll (
  input  logic       REF_CLK,
  input  logic       RESET,
  input  logic [4:0] REF_DIV,
  input  logic [7:0] FB_DIV,
  input  logic [3:0] POST_DIV,
  output logic       CLK_OUT,
  output logic       LOCK
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 64;

  realtime ref_period = 0.0;
  realtime ref_last_edge = -1.0;
  int      lock_count = 0;

  initial LOCK = 1'b0;

  // REFERENCE PERIOD
  always @(posedge REF_CLK) begin
    if (ref_last_edge >= 0.0) ref_period = $realtime - ref_last_edge;
    ref_last_edge = $realtime;
  end

  // Half period in whole picoseconds, rounded down so that the clock is never slower than nominal.
  // A divider of zero counts as one.
  function automatic longint half_period_ps();
    int      ref_div;
    int      fb_div;
    int      post_div;
    realtime half;
    ref_div = (REF_DIV == 5'd0) ? 1 : int'(REF_DIV);
    fb_div = (FB_DIV == 8'd0) ? 1 : int'(FB_DIV);
    post_div = (POST_DIV == 4'd0) ? 1 : int'(POST_DIV);
    half = ref_period * ref_div * post_div / (2.0 * fb_div);
    half_period_ps = longint'($floor(half * 1000.0 + 1.0e-6));
    if (half_period_ps < 1) half_period_ps = 1;
  endfunction

  // DIVIDER RULE
  // The divider pins have a false path because they change only under PLL reset. The rule holds once
  // RESET has fallen for the first time, at the end of the first reset: before it, a netlist simulated from
  // random flop values may write the dividers. A reset moves the dividers and RESET in one instant, in an
  // order that the simulator picks, so RESET is read 1 ps after the change.
  bit armed = 1'b0;
  always @(negedge RESET) if ($realtime > 0.0) armed = 1'b1;
  always @(REF_DIV or FB_DIV or POST_DIV) begin
    if (armed) begin
      #1ps;
      if (RESET === 1'b0) $error("ecf_pll: divider pins changed while RESET was low");
    end
  end

  // OUTPUT CLOCK
  always begin
    CLK_OUT = 1'b0;
    wait (RESET === 1'b0 && ref_period > 0.0);
    fork
      begin : oscillate
        forever begin
          #(half_period_ps() * 1ps);
          CLK_OUT = ~CLK_OUT;
        end
      end
      begin : watch_reset
        wait (RESET !== 1'b0);
      end
    join_any
    disable fork;
  end

  // LOCK
  // Nonblocking, so that a flop sampling LOCK on the same REF_CLK edge sees the old value.
  always @(posedge REF_CLK or posedge RESET) begin
    if (RESET !== 1'b0) begin
      lock_count <= 0;
      LOCK <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      if (lock_count == LOCK_CYCLES - 1) LOCK <= 1'b1;
    end
  end

endmodule
