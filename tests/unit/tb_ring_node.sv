// Unit bench of ecf_ring_node for the packet rules, the configuration copy and the status crossing.
`timescale 1ns/1ps
module tb_ring_node;

  localparam real REF_PERIOD = 40.0;
  localparam int  STREAM = 6000;
  localparam real FRESH_NS = 16 * REF_PERIOD;

  real         core_period = 8.695;
  real         core_offset = 3.1;
  logic        ref_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ref_pin_n = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        lock = 1'b1;
  logic        ref_rst_n;
  logic        core_rst_n;
  logic        cfg_frozen;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] cfg_lines;
  logic        cfg_rank2;
  logic [4:0]  cfg_flow_shift;
  logic [15:0] count = '0;
  int          errors = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("core_offset=%f", core_offset));
  end

  initial begin
    forever begin
      #(REF_PERIOD / 2);
      ref_clk = !ref_clk;
    end
  end

  initial begin
    #0.001;
    #(core_offset);
    forever begin
      #(core_period / 2);
      core_clk = !core_clk;
    end
  end

  // RESETS AS IN THE BAND
  ecf_reset_sync u_ref_sync (
    .clk        (ref_clk),
    .rst_n      (ref_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (ref_rst_n)
  );

  ecf_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_pin_n && cfg_frozen && lock),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  ecf_ring_node dut (
    .ref_clk           (ref_clk),
    .ref_rst_n         (ref_rst_n),
    .cfg_rst_n         (core_pin_n),
    .test_mode         (1'b0),
    .cfg_frozen        (cfg_frozen),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_lines         (cfg_lines),
    .cfg_rank2         (cfg_rank2),
    .cfg_flow_shift    (cfg_flow_shift),
    .stat_frames       (count),
    .stat_stalls       (count * 16'd5),
    .stat_eig_wait_max (count * 16'd3)
  );

  // CORE COUNTERS AND THEIR HISTORY
  real         count_time [$];
  int          count_value [$];
  real         run_time [$];
  int          run_value [$];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if ($urandom % 4 != 0) begin
      count <= count + 16'd1;
    end
  end

  always @(count) begin
    count_time.push_back($realtime);
    count_value.push_back(count);
  end

  always @(core_rst_n) begin
    run_time.push_back($realtime);
    run_value.push_back(core_rst_n === 1'b1);
  end

  // A value is fresh if the core held it at some time in the 16 ref_clk cycles before beat 2 arrived, or in
  // the cycle after, in which the node reads it.
  real worst_age = 0.0;

  function automatic bit held_recently(input bit running, input int value, input real arrival);
    int last;
    last = running ? run_time.size() - 1 : count_time.size() - 1;
    for (int index = last; index >= 0; index--) begin
      real held_from;
      real held_until;
      int  held_value;
      held_from = running ? run_time[index] : count_time[index];
      held_value = running ? run_value[index] : count_value[index];
      if (index == last) begin
        held_until = $realtime;
      end else begin
        held_until = running ? run_time[index+1] : count_time[index+1];
      end
      if (held_until < arrival - FRESH_NS) begin
        return 0;
      end
      if (held_value == value && held_from <= arrival + REF_PERIOD) begin
        if (arrival - held_until > worst_age) begin
          worst_age = arrival - held_until;
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // Inputs change 1 ns after the edge, because Verilator lets a bench's nonblocking assignment after
  // @(posedge clk) reach the design at that same edge.
  task automatic next_ref();
    @(posedge ref_clk);
    #1;
  endtask

  // EXPECTED REGISTERS
  logic [11:0] model_lines;
  logic [1:0]  model_rank;
  logic [4:0]  model_flow_shift;

  task automatic model_reset();
    model_lines = 12'h100;
    model_rank = 2'd2;
    model_flow_shift = 5'd12;
  endtask

  function automatic logic [15:0] model_read(logic [7:0] address);
    case (address)
      8'd0: return 16'hEC10;
      8'd1: return {4'd0, model_lines};
      8'd2: return {14'd0, model_rank};
      8'd3: return {11'd0, model_flow_shift};
      default: return 16'd0;
    endcase
  endfunction

  task automatic model_write(logic [7:0] address, logic [15:0] value);
    case (address)
      8'd1: model_lines = value[11:0];
      8'd2: model_rank = value[1:0];
      8'd3: model_flow_shift = value[4:0];
      default: ;
    endcase
  endtask

  function automatic bit status_fresh(logic [7:0] address, logic [15:0] value, real arrival);
    case (address)
      8'd4: return held_recently(1, value, arrival);
      8'd5: return held_recently(0, value, arrival);
      8'd6: return held_recently(0, 16'(value * 16'hCCCD), arrival);
      8'd7: return held_recently(0, 16'(value * 16'hAAAB), arrival);
      default: return 0;
    endcase
  endfunction

  // CROSSING STABILITY
  // The held status word must be stable for a ring period before every capture, and the configuration copy
  // must load a snapshot that has been stable for a core period once the core runs.
  real held_change = 0.0;
  real snapshot_change = 0.0;
  int  core_cycles = 0;

  always @(dut.status_held) begin
    held_change = $realtime;
  end

  always @(dut.snapshot_lines or dut.snapshot_rank2 or dut.snapshot_flow_shift) begin
    snapshot_change = $realtime;
  end

  bit capture_next = 0;
  bit load_next = 0;

  always @(negedge ref_clk) begin
    capture_next = cfg_frozen && dut.core_run && (dut.status_request_ref != dut.status_acknowledge);
    if (!ref_rst_n && (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0)) begin
      $display("ERROR %0t: ring output not low in reset", $realtime);
      errors++;
    end
  end

  always @(posedge ref_clk) begin
    if (capture_next && $realtime - held_change < REF_PERIOD) begin
      $display("ERROR %0t: status captured %0.3f ns after it changed", $realtime, $realtime - held_change);
      errors++;
    end
  end

  always @(negedge core_clk) begin
    load_next = core_rst_n && !dut.frozen_core;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_rst_n ? core_cycles + 1 : 0;
    if (load_next && $realtime - snapshot_change < core_period) begin
      $display("ERROR %0t: copy loaded %0.3f ns after the snapshot changed", $realtime, $realtime - snapshot_change);
      errors++;
    end
  end

  always @(cfg_lines or cfg_rank2 or cfg_flow_shift) begin
    if (core_cycles > 3) begin
      $display("ERROR %0t: configuration copy changed while the core runs", $realtime);
      errors++;
    end
  end

  // PACKET STREAM
  logic        stream_valid [STREAM+8];
  logic [7:0]  stream_data [STREAM+8];
  logic        expect_valid [STREAM+8];
  logic [7:0]  expect_data [STREAM+8];
  bit          expect_exact [STREAM+8];
  logic [7:0]  status_address [STREAM+8];
  int          checked_status = 0;
  int          packets = 0;

  task automatic make_stream();
    int position = 0;
    while (position < STREAM - 8) begin
      int length;
      int gap;
      logic [7:0] header;
      logic [7:0] address;
      gap = ($urandom % 2 == 0) ? 0 : 1 + $urandom % 4;
      length = ($urandom % 8 == 0) ? 1 + $urandom % 3 : 4;
      header = 8'($urandom);
      if ($urandom % 2 == 0) begin
        header[2:0] = 3'd0;
      end
      address = ($urandom % 4 == 0) ? 8'($urandom) : 8'($urandom % 8);
      for (int index = 0; index < gap; index++) begin
        stream_valid[position] = 1'b0;
        stream_data[position] = 8'($urandom);
        position++;
      end
      for (int index = 0; index < length; index++) begin
        stream_valid[position] = 1'b1;
        stream_data[position] = (index == 0) ? header : ((index == 1) ? address : 8'($urandom));
        position++;
      end
      if (length < 4) begin
        stream_valid[position] = 1'b0;
        stream_data[position] = 8'($urandom);
        position++;
      end
      packets++;
    end
    for (int index = position; index < STREAM + 8; index++) begin
      stream_valid[index] = 1'b0;
      stream_data[index] = '0;
    end
  endtask

  // The interface note's rules, beat by beat, with the address of a packet read one beat ahead for ACK.
  task automatic model_stream();
    bit         previous_valid = 0;
    int         beat = 0;
    bit         addressed = 0;
    bit         write = 0;
    logic [7:0] address = 0;
    logic [7:0] stash = 0;
    for (int t = 0; t < STREAM + 6; t++) begin
      logic [7:0] data;
      data = stream_data[t];
      status_address[t] = 8'hFF;
      expect_exact[t] = 1;
      if (!stream_valid[t]) begin
        expect_valid[t] = 0;
        expect_data[t] = 0;
        previous_valid = 0;
        continue;
      end
      beat = previous_valid ? (beat + 1) % 4 : 0;
      previous_valid = 1;
      expect_valid[t] = 1;
      expect_data[t] = data;
      case (beat)
        0: begin
          bit served;
          logic [7:0] next;
          addressed = (data[2:0] == 0);
          write = data[7];
          next = stream_data[t+1];
          served = stream_valid[t+1] && next < 8 && (!write || (next >= 1 && next <= 3));
          expect_data[t][6] = addressed ? served : data[6];
          expect_data[t][2:0] = data[2:0] - 3'd1;
        end
        1: begin
          address = data;
        end
        2: begin
          stash = data;
          if (addressed && !write) begin
            expect_data[t] = model_read(address) >> 8;
            stash = model_read(address);
            if (address >= 4 && address <= 7) begin
              expect_exact[t] = 0;
              status_address[t] = address;
            end
          end
        end
        default: begin
          if (addressed && !write) begin
            expect_data[t] = stash;
            expect_exact[t] = !(address >= 4 && address <= 7);
          end else if (addressed && write) begin
            model_write(address, {stash, data});
          end
        end
      endcase
    end
  endtask

  real arrival [STREAM+8];

  task automatic play_stream();
    logic [7:0] high_byte;
    for (int t = 0; t < STREAM + 4; t++) begin
      next_ref();
      if (t >= 2) begin
        int s;
        s = t - 2;
        if (ring_out_valid !== expect_valid[s] || (expect_exact[s] && ring_out_data !== expect_data[s])) begin
          $display("ERROR beat %0d: out %0d %02x, expected %0d %02x", s, ring_out_valid, ring_out_data,
                   expect_valid[s], expect_data[s]);
          errors++;
        end
        if (status_address[s] != 8'hFF) begin
          high_byte = ring_out_data;
        end else if (s > 0 && status_address[s-1] != 8'hFF && expect_valid[s]) begin
          if (!status_fresh(status_address[s-1], {high_byte, ring_out_data}, arrival[s-1])) begin
            $display("ERROR beat %0d: status %0d read %04x is stale", s, status_address[s-1],
                     {high_byte, ring_out_data});
            errors++;
          end
          checked_status++;
        end
      end
      ring_in_valid = stream_valid[t];
      ring_in_data = stream_data[t];
      arrival[t] = $realtime - 1.0 + REF_PERIOD;
    end
  endtask

  // TRANSACTIONS
  // One packet addressed to the node, with the four output beats collected two cycles behind.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data, output bit whole,
                          output bit ack, output logic [15:0] value, output real arrival);
    logic [7:0] beats [4];
    logic [7:0] seen [4];
    bit         valid [4];
    beats[0] = {write, 1'b0, 3'd0, 3'd0};
    beats[1] = address;
    beats[2] = data[15:8];
    beats[3] = data[7:0];
    for (int t = 0; t < 6; t++) begin
      next_ref();
      if (t >= 2) begin
        valid[t-2] = ring_out_valid;
        seen[t-2] = ring_out_data;
      end
      ring_in_valid = (t < 4);
      ring_in_data = (t < 4) ? beats[t] : 8'd0;
      if (t == 2) begin
        arrival = $realtime - 1.0 + REF_PERIOD;
      end
    end
    whole = valid[0] && valid[1] && valid[2] && valid[3];
    ack = seen[0][6];
    value = {seen[2], seen[3]};
    if (whole && seen[0][2:0] != 3'd7) begin
      $display("ERROR %0t: HOP out %0d", $realtime, seen[0][2:0]);
      errors++;
    end
  endtask

  int  reads_checked = 0;
  int  reads_lost = 0;
  bit  ring_was_reset = 0;

  always @(negedge ref_rst_n) begin
    ring_was_reset = 1;
    model_reset();
  end

  task automatic checked_read(input logic [7:0] address);
    bit          whole;
    bit          ack;
    logic [15:0] value;
    real         arrival;
    bit          reset_before;
    ring_was_reset = 0;
    transfer(0, address, 16'h5AC3, whole, ack, value, arrival);
    reset_before = ring_was_reset;
    if (!whole) begin
      reads_lost++;
      return;
    end
    if (reset_before) begin
      $display("ERROR %0t: a packet crossed a ring reset whole", $realtime);
      errors++;
    end
    reads_checked++;
    if (ack !== (address < 8)) begin
      $display("ERROR %0t: read of %02x ACK %0d", $realtime, address, ack);
      errors++;
    end
    if (address >= 4 && address <= 7) begin
      if (!status_fresh(address, value, arrival)) begin
        $display("ERROR %0t: status %0d read %04x is stale", $realtime, address, value);
        errors++;
      end
    end else if (value !== model_read(address)) begin
      $display("ERROR %0t: read of %02x gave %04x, expected %04x", $realtime, address, value, model_read(address));
      errors++;
    end
  endtask

  task automatic checked_write(input logic [7:0] address, input logic [15:0] data);
    bit          whole;
    bit          ack;
    logic [15:0] value;
    real         arrival;
    transfer(1, address, data, whole, ack, value, arrival);
    if (!whole) begin
      $display("ERROR %0t: write lost outside reset", $realtime);
      errors++;
    end
    if (ack !== (address >= 1 && address <= 3)) begin
      $display("ERROR %0t: write of %02x ACK %0d", $realtime, address, ack);
      errors++;
    end
    model_write(address, data);
  endtask

  // CONFIGURATION EXPECTED IN THE CORE
  logic [11:0] core_lines = 12'h100;
  logic        core_rank2 = 1'b1;
  logic [4:0]  core_flow_shift = 5'd12;

  task automatic expect_copy(string what);
    if (cfg_lines !== core_lines || cfg_rank2 !== core_rank2 || cfg_flow_shift !== core_flow_shift) begin
      $display("ERROR %0t: %s: copy %0d %0d %0d, expected %0d %0d %0d", $realtime, what, cfg_lines, cfg_rank2,
               cfg_flow_shift, core_lines, core_rank2, core_flow_shift);
      errors++;
    end
  endtask

  logic [11:0] snapshot_lines = 12'h100;
  logic        snapshot_rank2 = 1'b1;
  logic [4:0]  snapshot_flow_shift = 5'd12;

  task automatic take_registers_into_snapshot();
    snapshot_lines = (model_lines < 5) ? 12'd5 : model_lines;
    snapshot_rank2 = (model_rank != 2'd1);
    snapshot_flow_shift = model_flow_shift;
  endtask

  task automatic take_snapshot_into_core();
    core_lines = snapshot_lines;
    core_rank2 = snapshot_rank2;
    core_flow_shift = snapshot_flow_shift;
  endtask

  // RESET TRIALS
  // Resets of the minimum length and longer, started at a random point of a ring period so that they meet
  // every phase of the status handshake, with status reads running throughout. The kinds are the ring reset
  // alone (bypass), the core_rst_n pin alone, both pins together, a lock loss alone, which resets the core
  // domain without the pin, and the ring reset with the lock loss that it causes in func.
  localparam int RING_ALONE = 0;
  localparam int CORE_PIN = 1;
  localparam int BOTH_PINS = 2;
  localparam int LOCK_ALONE = 3;
  localparam int RING_AND_LOCK = 4;

  bit stop_traffic;
  int trials [5] = '{0, 0, 0, 0, 0};

  task automatic reset_trial(int kind);
    int   length;
    real  delay;
    bit   ring;
    bit   pin;
    bit   lock_loss;
    ring = (kind == RING_ALONE || kind == BOTH_PINS || kind == RING_AND_LOCK);
    pin = (kind == CORE_PIN || kind == BOTH_PINS);
    lock_loss = (kind == LOCK_ALONE || kind == RING_AND_LOCK);
    length = 4 + $urandom % 5;
    delay = ($urandom % 4000) / 100.0 + ($urandom % 12) * REF_PERIOD;
    checked_write(8'd1, 16'($urandom % 12));
    checked_write(8'd2, 16'($urandom % 4));
    checked_write(8'd3, 16'($urandom % 32));
    stop_traffic = 0;
    fork
      begin
        while (!stop_traffic) begin
          checked_read(8'(4 + $urandom % 4));
          repeat ($urandom % 3) next_ref();
        end
      end
      begin
        #(delay);
        ref_pin_n = !ring;
        core_pin_n = !pin;
        lock = !lock_loss;
        #(length * REF_PERIOD + ($urandom % 1000) / 100.0);
        ref_pin_n = 1'b1;
        core_pin_n = 1'b1;
        if (kind == RING_AND_LOCK) begin
          #(($urandom % 20) * REF_PERIOD + ($urandom % 1000) / 100.0);
        end
        lock = 1'b1;
        if (kind != RING_ALONE) begin
          wait (core_rst_n === 1'b1);
        end
        repeat (24) @(posedge ref_clk);
        stop_traffic = 1;
      end
    join
    // The snapshot reloads from the registers only at a core_rst_n pulse, and a ring reset puts it and the
    // registers back to their reset values. Every reset of the core domain copies the snapshot.
    if (ring) begin
      model_reset();
      take_registers_into_snapshot();
    end
    if (pin) begin
      take_registers_into_snapshot();
    end
    if (kind != RING_ALONE) begin
      take_snapshot_into_core();
    end
    expect_copy($sformatf("reset kind %0d", kind));
    for (int address = 1; address < 8; address++) begin
      checked_read(8'(address));
    end
    trials[kind]++;
  endtask

  // A configuration write whose beat 3 arrives exactly 4 ring cycles before core_rst_n rises still counts.
  task automatic late_write_trial();
    logic [11:0] lines;
    lines = 12'(5 + $urandom % 4000);
    core_pin_n = 1'b0;
    repeat (2) next_ref();
    checked_write(8'd1, {4'd0, lines});
    // Beat 3 reached the input flops one cycle back.
    repeat (3) next_ref();
    core_pin_n = 1'b1;
    wait (core_rst_n === 1'b1);
    repeat (8) @(posedge core_clk);
    take_registers_into_snapshot();
    take_snapshot_into_core();
    expect_copy("write 4 cycles before the core reset ends");
  endtask

  // SEQUENCE
  initial begin
    model_reset();
    make_stream();
    model_stream();
    repeat (3) next_ref();
    ref_pin_n = 1'b1;
    core_pin_n = 1'b1;
    repeat (12) next_ref();
    play_stream();
    model_reset();
    ref_pin_n = 1'b0;
    repeat (6) next_ref();
    ref_pin_n = 1'b1;
    repeat (4) next_ref();
    for (int trial = 0; trial < 100; trial++) begin
      reset_trial($urandom % 5);
      if (trial % 10 == 9) begin
        late_write_trial();
      end
    end
    $display("%0d packets, %0d status reads in the stream, %0d reads in reset trials (%0d lost in reset), trials %0d %0d %0d %0d %0d, oldest status %0.0f ns",
             packets, checked_status, reads_checked, reads_lost, trials[0], trials[1], trials[2], trials[3], trials[4],
             worst_age);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
