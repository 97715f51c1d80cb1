// Unit bench of ecf_cov_accum feeding ecf_window, checked against the cases of window_cases.py.
`timescale 1ns/1ps
module tb_cov_window #(
  parameter int CYCLES_PER_PIXEL = 8
);

  localparam int MAX_LINES = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             pixel_valid = 1'b0;
  logic [127:0]     pixel_data = '0;
  logic             pixel_last = 1'b0;
  logic [11:0]      pixel_line = '0;
  logic             sum_valid;
  logic [16*42-1:0] sum_data;
  logic [11:0]      sum_line;
  logic             cov_valid;
  logic [31:0]      cov_data;
  logic             cov_ready = 1'b0;

  always #4.3475 clk = !clk;

  ecf_cov_accum #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) u_accum (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .pixel_line  (pixel_line),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_line    (sum_line)
  );

  ecf_window u_window (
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

  logic [127:0]     pixels [256*MAX_LINES];
  logic [43:0]      sums [16*MAX_LINES];
  logic [11:0]      numbers [MAX_LINES];
  logic [31:0]      beats [16*MAX_LINES];
  logic [31:0]      counts [2];
  string            cases;
  int               errors = 0;
  int               line_count;
  int               window_count;
  int               cycle = 0;
  int               lines_seen = 0;
  int               beat_count = 0;
  int               last_pixel_cycle = 0;
  int               deadline [$];
  bit               held_valid = 0;
  logic [31:0]      held_data;
  logic [16*42-1:0] sum_seen;

  initial begin
    int seed;
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({cases, "/pixels.hex"}, pixels);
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

  // PIXELS
  initial begin
    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    for (int line = 0; line < line_count; line++) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        pixel_valid = 1'b1;
        pixel_data = pixels[256*line+pixel];
        pixel_last = (pixel == 255);
        pixel_line = numbers[line];
        next_cycle();
        pixel_valid = 1'b0;
        pixel_data = {4{$urandom}};
        pixel_last = 1'b0;
        repeat (CYCLES_PER_PIXEL - 1) next_cycle();
        if ($urandom % 16 == 0) begin
          repeat ($urandom % 5) next_cycle();
        end
      end
    end
  end

  // COV_READY
  initial begin
    forever begin
      next_cycle();
      cov_ready = ($urandom % 4 != 0);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (pixel_valid && pixel_last) begin
        last_pixel_cycle <= cycle;
      end
      if (lines_seen > 0 && !sum_valid && sum_data !== sum_seen) begin
        $display("ERROR cycle %0d: sum_data changed between line sums", cycle);
        errors++;
      end
      if (sum_valid) begin
        sum_seen <= sum_data;
        if (cycle - last_pixel_cycle > 16) begin
          $display("ERROR line %0d: sum_valid %0d cycles after the last pixel", lines_seen,
                   cycle - last_pixel_cycle);
          errors++;
        end
        if (sum_line !== numbers[lines_seen]) begin
          $display("ERROR line %0d: sum_line %0d, expected %0d", lines_seen, sum_line, numbers[lines_seen]);
          errors++;
        end
        for (int term = 0; term < 16; term++) begin
          if (sum_data[42*term +: 42] !== sums[16*lines_seen+term][41:0]) begin
            $display("ERROR line %0d sum %0d: %011x, expected %011x", lines_seen, term, sum_data[42*term +: 42],
                     sums[16*lines_seen+term][41:0]);
            errors++;
          end
        end
        if (sum_line >= 4) begin
          deadline.push_back(cycle + 64);
        end
        lines_seen <= lines_seen + 1;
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
      if (cov_valid && cov_ready) begin
        if (beat_count % 16 == 15) begin
          void'(deadline.pop_front());
        end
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
      wait (lines_seen == line_count && beat_count == 16 * window_count);
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR watchdog, %0d of %0d lines, %0d of %0d beats", lines_seen, line_count, beat_count,
                 16 * window_count);
        errors++;
      end
    join_any
    repeat (200) @(posedge clk);
    $display("CPP %0d: %0d lines, %0d windows, %0d beats", CYCLES_PER_PIXEL, lines_seen, window_count, beat_count);
    if (errors == 0 && beat_count == 16 * window_count && lines_seen == line_count) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
