// Unit testbench of the eigen solver against cases from the reference model.
`timescale 1ns / 1ps
module ecf_solver_tb;

  localparam int MAX_CASES = 4096;
  localparam int LIMIT = 448;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   cov_valid = 4'd0;
  logic [127:0] cov_data = '0;
  logic [3:0]   cov_ready;
  logic [3:0]   eig_valid;
  logic [127:0] eig_data;
  logic [3:0]   eig_ready = 4'hF;
  logic [15:0]  solve_max;

  logic [31:0] covariance [0:MAX_CASES-1][0:15];
  logic [31:0] expected [0:MAX_CASES-1][0:7];
  int          cases = 0;
  int          errors = 0;
  int          checked = 0;
  int          corrupt = -1;
  int          pause_percent = 0;
  int          seed = 1;
  longint      cycle = 0;
  longint      last_cov_beat [0:3];
  int          band_case [0:3];
  int          received [0:3];
  int          served_order [$];
  int          longest = 0;
  int          shortest = 1 << 30;
  longint      round_first_beat;
  longint      round_last_eig;
  int          worst_round = 0;

  ecf_solver u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .cov_valid (cov_valid),
    .cov_data  (cov_data),
    .cov_ready (cov_ready),
    .eig_valid (eig_valid),
    .eig_data  (eig_data),
    .eig_ready (eig_ready),
    .solve_max (solve_max)
  );

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE FILE
  task automatic load_cases(input string name);
    int handle;
    int count;
    logic [31:0] word;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("UNIT FAIL cannot open %s", name);
      $finish;
    end
    while (!$feof(handle) && cases < MAX_CASES) begin
      count = 0;
      for (int index = 0; index < 24; index++) begin
        if ($fscanf(handle, "%h", word) == 1) begin
          if (index < 16) begin
            covariance[cases][index] = word;
          end else begin
            expected[cases][index - 16] = word;
          end
          count++;
        end
      end
      if (count == 24) begin
        cases++;
      end
    end
    $fclose(handle);
  endtask

  // BAND DRIVER
  task automatic send(input int band, input int number);
    int beat;
    beat = 0;
    @(negedge clk);
    while (beat < 16) begin
      if (beat > 0 && $urandom_range(99) < pause_percent) begin
        cov_valid[band] = 1'b0;
        @(negedge clk);
        continue;
      end
      cov_valid[band] = 1'b1;
      cov_data[32 * band +: 32] = covariance[number][beat];
      // Signals are sampled at the falling edge: valid and ready high there means the beat
      // goes at the next rising edge.
      while (!cov_ready[band]) begin
        @(negedge clk);
      end
      if (beat == 15) begin
        last_cov_beat[band] = cycle + 1;
      end
      @(negedge clk);
      beat++;
    end
    cov_valid[band] = 1'b0;
  endtask

  // MONITOR
  for (genvar band = 0; band < 4; band++) begin : g_monitor
    int     beat = 0;
    logic   previous = 1'b0;

    always @(negedge clk) begin
      if (rst_n) begin
        if (eig_valid[band] && eig_ready[band]) begin
          automatic logic [31:0] want = expected[band_case[band]][beat];
          if (band_case[band] == corrupt && beat == 0) begin
            want = want ^ 32'h0001_0000;
          end
          if (eig_data[32 * band +: 32] !== want) begin
            errors++;
            if (errors < 20) begin
              $display("mismatch band %0d case %0d beat %0d: got %08h want %08h", band,
                       band_case[band], beat, eig_data[32 * band +: 32], want);
            end
          end
          if (beat > 0 && !previous) begin
            errors++;
            $display("band %0d: eig_valid not continuous", band);
          end
          if (beat == 7) begin
            automatic int time_taken = int'(cycle + 1 - last_cov_beat[band]);
            if (time_taken > longest) begin
              longest = time_taken;
            end
            if (time_taken < shortest) begin
              shortest = time_taken;
            end
            if (time_taken > LIMIT) begin
              errors++;
              $display("band %0d case %0d: solve took %0d cycles", band, band_case[band], time_taken);
            end
            round_last_eig = cycle + 1;
            served_order.push_back(band);
            received[band]++;
            checked++;
            beat = 0;
          end else begin
            beat++;
          end
        end
        if (!eig_valid[band] && previous && beat != 0) begin
          errors++;
          $display("band %0d: eigenvector transfer broken after %0d beats", band, beat);
        end
        previous = eig_valid[band];
      end
    end
  end

  // ROUNDS
  // Each round gives one case to every band. Even rounds raise all four requests in one cycle,
  // odd rounds stagger them by a random delay.
  task automatic run_round(input int first, input bit together);
    int expected_order [4];
    int base;
    int delays [4];
    for (int band = 0; band < 4; band++) begin
      band_case[band] = (first + band) % cases;
      delays[band] = together ? 0 : $urandom_range(60);
    end
    base = served_order.size();
    round_first_beat = -1;
    fork
      for (int band = 0; band < 4; band++) begin
        automatic int lane = band;
        fork
          begin
            repeat (delays[lane]) @(posedge clk);
            send(lane, band_case[lane]);
          end
        join_none
      end
    join_none
    wait (served_order.size() == base + 4);
    disable fork;
    if (together) begin
      automatic longint first_beat = last_cov_beat[0];
      for (int band = 0; band < 4; band++) begin
        if (served_order[base + band] != band) begin
          errors++;
          $display("round at case %0d: band %0d served in position %0d", first, served_order[base + band], band);
        end
      end
      if (int'(round_last_eig - first_beat) > worst_round) begin
        worst_round = int'(round_last_eig - first_beat);
      end
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("cases=%s", name)) begin
      $display("UNIT FAIL no +cases");
      $finish;
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("pause=%d", pause_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases(name);
    if (cases < 4) begin
      $display("UNIT FAIL only %0d cases", cases);
      $finish;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int first = 0; first < cases; first += 4) begin
      run_round(first, (first / 4) % 2 == 0);
    end
    repeat (10) @(posedge clk);
    if (solve_max != 16'(longest)) begin
      errors++;
      $display("solve_max %0d, longest measured %0d", solve_max, longest);
    end
    $display("- %0d solves checked, %0d to %0d cycles, four solves from one cycle in %0d cycles",
             checked, shortest, longest, worst_round);
    if (errors == 0 && checked >= cases) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL timeout");
    $finish;
  end

endmodule
