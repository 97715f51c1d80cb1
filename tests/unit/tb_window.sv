// Unit bench of ecf_window, which checks its covariance beats against the cases of window_cases.py.
`timescale 1ns/1ps
module tb_window;

  localparam int MAX_LINES = 256;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             sum_valid = 1'b0;
  logic [16*42-1:0] sum_data = '0;
  logic [11:0]      sum_line = '0;
  logic             cov_valid;
  logic [31:0]      cov_data;
  logic             cov_ready = 1'b0;

  always #4.3475 clk = !clk;

  ecf_window dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_line  (sum_line),
    .cov_valid (cov_valid),
    .cov_data  (cov_data),
    .cov_ready (cov_ready)
  );

  logic [43:0] sums [16*MAX_LINES];
  logic [11:0] numbers [MAX_LINES];
  logic [31:0] beats [16*MAX_LINES];
  logic [31:0] counts [2];
  string       cases;
  int          errors = 0;
  int          beat_count = 0;
  int          line_count;
  int          window_count;
  int          cycle = 0;
  int          closed = 0;
  int          deadline [$];
  bit          stall_phase = 0;
  bit          held_valid = 0;
  logic [31:0] held_data;
  int          queued_max = 0;
  int          lines_sent = 0;

  initial begin
    int seed;
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({cases, "/sums.hex"}, sums);
    $readmemh({cases, "/numbers.hex"}, numbers);
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/counts.hex"}, counts);
    line_count = counts[0];
    window_count = counts[1];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change 1 ns after the edge, because Verilator lets a bench's nonblocking assignment after
  // @(posedge clk) reach the design at that same edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // LINE SUMS
  initial begin
    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    for (int line = 0; line < line_count; line++) begin
      int gap;
      gap = stall_phase ? 100 + $urandom % 20 : (($urandom % 8 == 0) ? 2000 : 100 + $urandom % 100);
      repeat (gap) next_cycle();
      for (int term = 0; term < 16; term++) begin
        sum_data[42*term +: 42] = sums[16*line+term][41:0];
      end
      sum_line = numbers[line];
      sum_valid = 1'b1;
      next_cycle();
      sum_valid = 1'b0;
      lines_sent++;
      // Lines 10 to 40 run under long stalls, so that windows queue behind a waiting transfer.
      stall_phase = (line >= 10 && line < 40);
    end
  end

  // COV_READY
  // In the stall phase the link is held while two more lines arrive, or until three windows wait (one in
  // the buffer, two queued), and then drained. A queued window is summed from the store, which keeps it
  // until its line plus three is stored, and the solver's round trip keeps the wait within that.
  initial begin
    forever begin
      next_cycle();
      if (stall_phase && closed - beat_count / 16 == 1) begin
        int first_line;
        first_line = lines_sent;
        cov_ready = 1'b0;
        while (closed - beat_count / 16 < 3 && lines_sent - first_line < 2 && stall_phase) begin
          next_cycle();
        end
        repeat ($urandom % 30) next_cycle();
        while (closed - beat_count / 16 > 0) begin
          cov_ready = ($urandom % 4 != 0);
          next_cycle();
        end
      end else begin
        cov_ready = ($urandom % 4 != 0);
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (sum_valid && sum_line >= 4) begin
        if (closed == beat_count / 16 && !cov_valid) begin
          deadline.push_back(cycle + 64);
        end else begin
          deadline.push_back(0);
        end
        closed <= closed + 1;
        if (closed - beat_count / 16 + 1 > queued_max) begin
          queued_max <= closed - beat_count / 16 + 1;
        end
        if (closed - beat_count / 16 + 1 > 3) begin
          $display("ERROR cycle %0d: the bench let a fourth window wait", cycle);
          errors++;
        end
      end
      if (held_valid && !cov_valid) begin
        $display("ERROR cycle %0d: cov_valid dropped before the beat was taken", cycle);
        errors++;
      end
      if (held_valid && cov_valid && cov_data !== held_data) begin
        $display("ERROR cycle %0d: cov_data changed while waiting", cycle);
        errors++;
      end
      held_valid <= cov_valid && !cov_ready;
      held_data <= cov_data;
      if (deadline.size() > 0 && deadline[0] != 0 && beat_count % 16 == 0) begin
        if (cov_valid) begin
          deadline[0] = 0;
        end else if (cycle > deadline[0]) begin
          $display("ERROR window %0d: no beat within 64 cycles of its line sum", beat_count / 16);
          errors++;
          deadline[0] = 0;
        end
      end
      if (cov_valid && cov_ready && beat_count % 16 == 15) begin
        void'(deadline.pop_front());
      end
      if (cov_valid && cov_ready) begin
        if (beat_count >= 16 * window_count) begin
          $display("ERROR cycle %0d: extra beat %08x", cycle, cov_data);
          errors++;
        end else if (cov_data !== beats[beat_count]) begin
          $display("ERROR window %0d beat %0d: %08x, expected %08x", beat_count / 16, beat_count % 16, cov_data,
                   beats[beat_count]);
          errors++;
        end
        beat_count <= beat_count + 1;
      end
    end
  end

  initial begin
    wait (line_count > 0);
    fork
      wait (beat_count == 16 * window_count && cycle > 0);
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR watchdog, %0d of %0d beats", beat_count, 16 * window_count);
        errors++;
      end
    join_any
    repeat (200) @(posedge clk);
    $display("%0d windows, %0d beats, at most %0d windows waiting", window_count, beat_count, queued_max);
    if (errors == 0 && beat_count == 16 * window_count) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
