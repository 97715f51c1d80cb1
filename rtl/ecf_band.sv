// One band partition of the eigen-clutter flow filter.
module ecf_band #(
  parameter int CYCLES_PER_PIXEL = 8
) (
  input  logic        core_clk,
  input  logic        ref_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        ref_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        samp_valid,
  input  logic [31:0] samp_data,
  output logic        samp_ready,
  output logic        flow_valid,
  output logic [15:0] flow_data,
  input  logic        flow_ready,
  output logic        cov_valid,
  output logic [31:0] cov_data,
  input  logic        cov_ready,
  input  logic        eig_valid,
  input  logic [31:0] eig_data,
  output logic        eig_ready,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam int FLOW_DEPTH = 6;

  logic           ref_rst_sync_n;
  logic           cfg_frozen;
  logic           core_rst_sync_n;

  logic [11:0]    cfg_lines;
  logic           cfg_rank2;
  logic [4:0]     cfg_flow_shift;

  logic [1:0]     next_buffer;
  logic [7:0]     next_pixel;
  logic           write_allowed;
  logic           pixel_valid;
  logic [127:0]   pixel_data;
  logic           pixel_last;
  logic [11:0]    pixel_line;
  logic [1:0]     pixel_buffer;
  logic [7:0]     pixel_index;
  logic           pixel_close;
  logic           frame_done;
  logic           interlock_stall;
  logic           window_sample_last;

  logic           sum_valid;
  logic [16*42-1:0] sum_data;
  logic [11:0]    sum_line;

  logic           read_request;
  logic [1:0]     read_buffer;
  logic [7:0]     read_pixel;
  logic           read_valid;
  logic           read_word;
  logic [63:0]    read_data;
  logic           release_valid;
  logic [1:0]     release_buffer;
  logic           eig_arrived;
  logic           word_valid;
  logic [15:0]    word_data;
  logic           word_taken;

  logic [15:0]    stat_frames;
  logic [15:0]    stat_stalls;
  logic [15:0]    stat_eig_wait_max;
  logic [1:0]     wait_count;
  logic [15:0]    wait_oldest;
  logic [15:0]    wait_newest;
  logic [15:0]    wait_oldest_next;
  logic [15:0]    wait_newest_next;

  // The chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // RESETS
  ecf_reset_sync u_ref_rst_sync (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ref_rst_sync_n)
  );

  ecf_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n & cfg_frozen),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // RING NODE
  ecf_ring_node u_ring (
    .ref_clk           (ref_clk),
    .ref_rst_n         (ref_rst_sync_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .cfg_frozen        (cfg_frozen),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .cfg_lines         (cfg_lines),
    .cfg_rank2         (cfg_rank2),
    .cfg_flow_shift    (cfg_flow_shift),
    .stat_frames       (stat_frames),
    .stat_stalls       (stat_stalls),
    .stat_eig_wait_max (stat_eig_wait_max)
  );

  // PIXEL PATH
  ecf_band_input #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) u_input (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg_lines          (cfg_lines),
    .samp_valid         (samp_valid),
    .samp_data          (samp_data),
    .samp_ready         (samp_ready),
    .next_buffer        (next_buffer),
    .next_pixel         (next_pixel),
    .write_allowed      (write_allowed),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_last         (pixel_last),
    .pixel_line         (pixel_line),
    .pixel_buffer       (pixel_buffer),
    .pixel_index        (pixel_index),
    .pixel_close        (pixel_close),
    .frame_done         (frame_done),
    .interlock_stall    (interlock_stall),
    .window_sample_last (window_sample_last)
  );

  ecf_line_buffer u_line_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .next_buffer    (next_buffer),
    .next_pixel     (next_pixel),
    .write_allowed  (write_allowed),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_buffer   (pixel_buffer),
    .pixel_index    (pixel_index),
    .pixel_close    (pixel_close),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_pixel     (read_pixel),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer)
  );

  // COVARIANCE PATH
  ecf_cov_accum #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) u_cov_accum (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .pixel_line  (pixel_line),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_line    (sum_line)
  );

  ecf_window u_window (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_line  (sum_line),
    .cov_valid (cov_valid),
    .cov_data  (cov_data),
    .cov_ready (cov_ready)
  );

  // PROJECTION AND FLOW LANE
  ecf_project #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL),
    .FLOW_DEPTH       (FLOW_DEPTH)
  ) u_project (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .cfg_rank2      (cfg_rank2),
    .cfg_flow_shift (cfg_flow_shift),
    .eig_valid      (eig_valid),
    .eig_data       (eig_data),
    .eig_ready      (eig_ready),
    .eig_arrived    (eig_arrived),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_pixel     (read_pixel),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_taken     (word_taken)
  );

  ecf_band_output #(
    .DEPTH (FLOW_DEPTH)
  ) u_output (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_taken (word_taken),
    .flow_valid (flow_valid),
    .flow_data  (flow_data),
    .flow_ready (flow_ready)
  );

  // STATUS COUNTERS
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      stat_frames <= 16'd0;
      stat_stalls <= 16'd0;
    end else begin
      if (frame_done) begin
        stat_frames <= stat_frames + 16'd1;
      end
      if (interlock_stall && stat_stalls != 16'hFFFF) begin
        stat_stalls <= stat_stalls + 16'd1;
      end
    end
  end

  // EIGENVECTOR WAIT
  // At most two windows wait at once, because the last sample of a third
  // cannot be accepted before the oldest center is projected. Both pulses
  // come one register after their pins, so the count is exact.
  assign wait_oldest_next = (wait_oldest == 16'hFFFF) ? wait_oldest : wait_oldest + 16'd1;
  assign wait_newest_next = (wait_newest == 16'hFFFF) ? wait_newest : wait_newest + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      wait_count <= 2'd0;
      wait_oldest <= 16'd0;
      wait_newest <= 16'd0;
      stat_eig_wait_max <= 16'd0;
    end else begin
      if (eig_arrived && wait_count != 2'd0 && wait_oldest > stat_eig_wait_max) begin
        stat_eig_wait_max <= wait_oldest;
      end
      wait_count <= wait_count + {1'b0, window_sample_last} - {1'b0, eig_arrived && wait_count != 2'd0};
      if (eig_arrived && wait_count != 2'd0) begin
        wait_oldest <= (wait_count == 2'd2) ? wait_newest_next : 16'd1;
        wait_newest <= 16'd1;
      end else begin
        wait_oldest <= (wait_count == 2'd0) ? 16'd1 : wait_oldest_next;
        wait_newest <= (wait_count == 2'd1) ? 16'd1 : wait_newest_next;
      end
    end
  end

endmodule
