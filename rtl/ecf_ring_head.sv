// Register ring node 0 with the PLL control and top status registers.
module ecf_ring_head (
  input  logic        ref_clk,
  input  logic        ref_rst_n,           // synchronized ring reset
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        pll_lock,            // ref domain
  input  logic        core_run,            // ref domain
  input  logic        clock_bypass,        // static
  output logic        pll_ctrl_reset,
  output logic [4:0]  pll_ref_div,
  output logic [7:0]  pll_fb_div,
  output logic [3:0]  pll_post_div,
  input  logic        core_clk,
  input  logic        core_rst_n,          // synchronized core reset
  input  logic [15:0] solve_max            // core domain
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_PLL_CTRL     = 8'h01;
  localparam logic [7:0]  ADDR_PLL_REF_DIV  = 8'h02;
  localparam logic [7:0]  ADDR_PLL_FB_DIV   = 8'h03;
  localparam logic [7:0]  ADDR_PLL_POST_DIV = 8'h04;
  localparam logic [7:0]  ADDR_STATUS       = 8'h05;
  localparam logic [7:0]  ADDR_SOLVE_MAX    = 8'h06;
  localparam logic [15:0] BLOCK_ID          = 16'hEC01;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [1:0]  in_beat;                    // position in the packet of the beat in in_data

  logic        header_addressed;
  logic        address_served;
  logic        address_ack;
  logic        address_readable;
  logic        address_writable;

  logic        packet_addressed;
  logic        packet_write;
  logic        packet_served;
  logic [7:0]  packet_address;
  logic [7:0]  read_low;                   // taken with the high byte, so that a read never tears
  logic [15:0] read_value;
  logic        write_enable;
  logic [7:0]  out_data_next;

  logic        solve_running;              // low in reset, so that the hold register stays still
  logic        solve_request;
  logic        solve_request_ref;
  logic        solve_ack;
  logic        solve_ack_core;
  logic        solve_load;
  logic [15:0] solve_hold;
  logic [15:0] solve_max_ref;

  // INPUT STAGE
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
      in_beat <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      if (ring_in_valid && in_valid) begin
        in_beat <= in_beat + 2'd1;
      end else begin
        in_beat <= 2'd0;
      end
    end
  end

  // HEADER DECODE
  // Beat 0 leaves before beat 1 reaches the input stage, so ACK is decided on the address at the pin.
  // A header with no beat 1 behind it is not served.
  assign address_readable = ring_in_data <= ADDR_SOLVE_MAX;
  assign address_writable = (ring_in_data == ADDR_PLL_CTRL)
                          | (pll_ctrl_reset & (ring_in_data >= ADDR_PLL_REF_DIV) & (ring_in_data <= ADDR_PLL_POST_DIV));
  assign header_addressed = in_data[2:0] == 3'd0;
  assign address_served = ring_in_valid & (in_data[7] ? address_writable : address_readable);
  assign address_ack = header_addressed ? address_served : in_data[6];

  // PACKET STATE
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      packet_addressed <= 1'b0;
      packet_write <= 1'b0;
      packet_served <= 1'b0;
      packet_address <= 8'h00;
      read_low <= 8'h00;
    end else if (in_valid) begin
      case (in_beat)
        2'd0: begin
          packet_addressed <= header_addressed;
          packet_write <= in_data[7];
          packet_served <= address_served;
        end
        2'd1: begin
          packet_address <= in_data;
        end
        2'd2: begin
          read_low <= read_value[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // READ DATA
  always_comb begin
    case (packet_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_PLL_CTRL:     read_value = {15'd0, pll_ctrl_reset};
      ADDR_PLL_REF_DIV:  read_value = {11'd0, pll_ref_div};
      ADDR_PLL_FB_DIV:   read_value = {8'd0, pll_fb_div};
      ADDR_PLL_POST_DIV: read_value = {12'd0, pll_post_div};
      ADDR_STATUS:       read_value = {13'd0, clock_bypass, core_run, pll_lock};
      ADDR_SOLVE_MAX:    read_value = solve_max_ref;
      default:           read_value = 16'h0000;
    endcase
  end

  // OUTPUT STAGE
  always_comb begin
    out_data_next = in_data;
    case (in_beat)
      2'd0: out_data_next = {in_data[7], address_ack, in_data[5:3], in_data[2:0] - 3'd1};
      2'd2: if (packet_addressed && !packet_write) out_data_next = read_value[15:8];
      2'd3: if (packet_addressed && !packet_write) out_data_next = read_low;
      default: out_data_next = in_data;
    endcase
    if (!in_valid) out_data_next = 8'h00;
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= out_data_next;
    end
  end

  // REGISTER WRITE
  // Every writable field lies in DATA[7:0], so the write takes beat 3 as it arrives.
  assign write_enable = in_valid & (in_beat == 2'd3) & packet_addressed & packet_write & packet_served;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      pll_ctrl_reset <= 1'b0;
      pll_ref_div <= 5'd1;
      pll_fb_div <= 8'd46;
      pll_post_div <= 4'd10;
    end else if (write_enable) begin
      case (packet_address)
        ADDR_PLL_CTRL:     pll_ctrl_reset <= in_data[0];
        ADDR_PLL_REF_DIV:  pll_ref_div <= in_data[4:0];
        ADDR_PLL_FB_DIV:   pll_fb_div <= in_data;
        ADDR_PLL_POST_DIV: pll_post_div <= in_data[3:0];
        default: begin
        end
      endcase
    end
  end

  // SOLVE_MAX CROSSING
  // The core reloads the hold register only after the ring side has acknowledged the last
  // toggle, and the ring side samples it only after it has seen a new toggle.
  ecf_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (solve_ack),
    .q     (solve_ack_core)
  );

  assign solve_load = solve_running & (solve_request == solve_ack_core);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      solve_running <= 1'b0;
      solve_request <= 1'b0;
    end else begin
      solve_running <= 1'b1;
      if (solve_load) solve_request <= ~solve_request;
    end
  end

  // The hold register has no reset, because a core reset can come in the middle of a transfer
  // and the value must not move while the ring side may be sampling it.
  always_ff @(posedge core_clk) begin
    if (solve_load) solve_hold <= solve_max;
  end

  ecf_sync u_request_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (solve_request),
    .q     (solve_request_ref)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      solve_ack <= 1'b0;
      solve_max_ref <= 16'h0000;
    end else begin
      solve_ack <= solve_request_ref;
      // The core clock can be stopped during a core reset, so the reset value is set from here.
      if (!core_run) begin
        solve_max_ref <= 16'h0000;
      end else if (solve_request_ref != solve_ack) begin
        solve_max_ref <= solve_hold;
      end
    end
  end

endmodule
