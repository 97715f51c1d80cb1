// Register ring node of a band, with its registers, configuration snapshot and status crossing.
module ecf_ring_node (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  output logic        cfg_frozen,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] cfg_lines,
  output logic        cfg_rank2,
  output logic [4:0]  cfg_flow_shift,
  input  logic [15:0] stat_frames,
  input  logic [15:0] stat_stalls,
  input  logic [15:0] stat_eig_wait_max
);

  localparam logic [15:0] BAND_ID = 16'hEC10;
  localparam logic [11:0] LINES_RESET = 12'h100;
  localparam logic [1:0]  RANK_RESET = 2'd2;
  localparam logic [4:0]  FLOW_SHIFT_RESET = 5'd12;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_LINES = 3'd1;
  localparam logic [2:0] ADDRESS_RANK = 3'd2;
  localparam logic [2:0] ADDRESS_FLOW_SHIFT = 3'd3;
  localparam logic [2:0] ADDRESS_STATUS = 3'd4;
  localparam logic [2:0] ADDRESS_FRAMES = 3'd5;
  localparam logic [2:0] ADDRESS_STALLS = 3'd6;
  localparam logic [2:0] ADDRESS_EIG_WAIT_MAX = 3'd7;

  // RING INPUT
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // BEAT COUNT
  logic       previous_valid;
  logic [1:0] previous_beat;
  logic [1:0] beat;

  assign beat = previous_valid ? previous_beat + 2'd1 : 2'd0;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      previous_valid <= 1'b0;
      previous_beat <= '0;
    end else begin
      previous_valid <= in_valid;
      previous_beat <= beat;
    end
  end

  // PACKET STATE
  logic       header;
  logic       addressed;
  logic       write_request;
  logic       implemented;
  logic [2:0] address;
  logic [7:0] data_stash;
  logic       read_here;
  logic       write_here;
  logic       writable;

  assign header = in_valid && (beat == 2'd0);
  assign read_here = addressed && !write_request;
  assign writable = implemented && (address == ADDRESS_LINES || address == ADDRESS_RANK ||
                                    address == ADDRESS_FLOW_SHIFT);
  assign write_here = in_valid && (beat == 2'd3) && addressed && write_request && writable;

  // REGISTERS
  logic [11:0] lines;
  logic [1:0]  rank;
  logic [4:0]  flow_shift;
  logic        core_run;
  logic [47:0] status_value;
  logic [15:0] read_value;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      lines <= LINES_RESET;
      rank <= RANK_RESET;
      flow_shift <= FLOW_SHIFT_RESET;
    end else if (write_here) begin
      case (address)
        ADDRESS_LINES: lines <= {data_stash[3:0], in_data};
        ADDRESS_RANK: rank <= in_data[1:0];
        ADDRESS_FLOW_SHIFT: flow_shift <= in_data[4:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    if (implemented) begin
      case (address)
        ADDRESS_ID: read_value = BAND_ID;
        ADDRESS_LINES: read_value = {4'd0, lines};
        ADDRESS_RANK: read_value = {14'd0, rank};
        ADDRESS_FLOW_SHIFT: read_value = {11'd0, flow_shift};
        ADDRESS_STATUS: read_value = {15'd0, core_run};
        ADDRESS_FRAMES: read_value = status_value[47:32];
        ADDRESS_STALLS: read_value = status_value[31:16];
        ADDRESS_EIG_WAIT_MAX: read_value = status_value[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      addressed <= 1'b0;
      write_request <= 1'b0;
      implemented <= 1'b0;
      address <= '0;
      data_stash <= '0;
    end else if (in_valid) begin
      case (beat)
        2'd0: begin
          addressed <= (in_data[2:0] == 3'd0);
          write_request <= in_data[7];
        end
        2'd1: begin
          implemented <= (in_data[7:3] == 5'd0);
          address <= in_data[2:0];
        end
        2'd2: data_stash <= read_here ? read_value[7:0] : in_data;
        default: ;
      endcase
    end
  end

  // ACKNOWLEDGE
  // ACK leaves with beat 0 one cycle before the address reaches the input flops, so the addressed node
  // decodes the address straight from the ring_in pins. This is the node's only path from a pin through
  // logic, and it is a few gates deep. A packet cut short after its address keeps the ACK that it got.
  logic pin_serves;

  assign pin_serves = ring_in_valid && (ring_in_data[7:3] == 5'd0) &&
                      (!in_data[7] || ring_in_data[2:0] == ADDRESS_LINES || ring_in_data[2:0] == ADDRESS_RANK ||
                       ring_in_data[2:0] == ADDRESS_FLOW_SHIFT);

  // RING OUTPUT
  logic [7:0] out_data;

  always_comb begin
    out_data = in_data;
    if (header) begin
      out_data[6] = (in_data[2:0] == 3'd0) ? pin_serves : in_data[6];
      out_data[2:0] = in_data[2:0] - 3'd1;
    end else if (beat == 2'd2 && read_here) begin
      out_data = read_value[15:8];
    end else if (beat == 2'd3 && read_here) begin
      out_data = data_stash;
    end
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= in_valid ? out_data : 8'd0;
    end
  end

  // CONFIGURATION SNAPSHOT
  logic [11:0] snapshot_lines;
  logic        snapshot_rank2;
  logic [4:0]  snapshot_flow_shift;

  ecf_reset_sync u_cfg_sync (
    .clk        (ref_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_frozen)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      snapshot_lines <= LINES_RESET;
      snapshot_rank2 <= 1'b1;
      snapshot_flow_shift <= FLOW_SHIFT_RESET;
    end else if (!cfg_frozen) begin
      snapshot_lines <= (lines < 12'd5) ? 12'd5 : lines;
      snapshot_rank2 <= (rank != 2'd1);
      snapshot_flow_shift <= flow_shift;
    end
  end

  // CONFIGURATION COPY
  // The copy loads while the band's synchronized core reset is asserted and holds from the first core edge
  // after its release. That reset is released only after cfg_frozen has risen, so the snapshot is frozen for
  // at least two core cycles before the last load, and a later ref_rst_n, which clears the snapshot, no
  // longer reaches the copy. The copy has no reset of its own.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_lines <= snapshot_lines;
      cfg_rank2 <= snapshot_rank2;
      cfg_flow_shift <= snapshot_flow_shift;
    end
  end

  // STATUS CROSSING, CORE SIDE
  // A toggle handshake. The core loads the held counters and toggles the request once the previous toggle
  // has come back, so the held word never changes while the ring side may capture it.
  logic        core_running;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_core;
  logic [47:0] status_held;
  logic        status_load;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  ecf_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  assign status_load = (status_request == status_acknowledge_core);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_held <= {stat_frames, stat_stalls, stat_eig_wait_max};
    end
  end

  // STATUS CROSSING, RING SIDE
  // This side is reset with the core pin through cfg_frozen and not by the ring reset, so that it keeps
  // capturing while the ring is in reset and a read right after a ring reset sees fresh counters. While the
  // core is in reset its counters are zero, so the ring side shows zero.
  logic status_request_ref;

  ecf_sync u_request_sync (
    .clk   (ref_clk),
    .rst_n (cfg_frozen),
    .d     (status_request),
    .q     (status_request_ref)
  );

  ecf_sync u_run_sync (
    .clk   (ref_clk),
    .rst_n (cfg_frozen),
    .d     (core_running),
    .q     (core_run)
  );

  always_ff @(posedge ref_clk or negedge cfg_frozen) begin
    if (!cfg_frozen) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ref;
    end
  end

  always_ff @(posedge ref_clk or negedge cfg_frozen) begin
    if (!cfg_frozen) begin
      status_value <= '0;
    end else if (!core_run) begin
      status_value <= '0;
    end else if (status_request_ref != status_acknowledge) begin
      status_value <= status_held;
    end
  end

endmodule
