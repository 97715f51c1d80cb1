// Sample lane skid buffer, pixel assembly and line counting of one band.
module ecf_band_input #(
  parameter int CYCLES_PER_PIXEL = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  cfg_lines,
  input  logic         samp_valid,
  input  logic [31:0]  samp_data,
  output logic         samp_ready,
  output logic [1:0]   next_buffer,         // buffer of the pixel waiting to be written
  output logic [7:0]   next_pixel,
  input  logic         write_allowed,
  output logic         pixel_valid,
  output logic [127:0] pixel_data,
  output logic         pixel_last,
  output logic [11:0]  pixel_line,
  output logic [1:0]   pixel_buffer,
  output logic [7:0]   pixel_index,
  output logic         pixel_close,         // with pixel_valid: the line closes a window
  output logic         frame_done,
  output logic         interlock_stall,
  output logic         window_sample_last   // last beat of a window accepted at the pin
);

  localparam logic [3:0] SLOT_LAST = 4'(CYCLES_PER_PIXEL - 1);

  logic        pin_valid;
  logic [31:0] pin_data;
  logic        ready_sent;
  logic        beat_accepted;

  logic [31:0] skid_first;
  logic [31:0] skid_second;
  logic [1:0]  skid_count;
  logic [1:0]  skid_kept;
  logic [1:0]  skid_count_next;
  logic        skid_pop;

  logic [31:0] assembly_beat [3];
  logic [1:0]  assembly_count;
  logic        pixel_ready;
  logic        emit;

  logic [3:0]  slot_count;
  logic        slot_open;

  logic [11:0] line_in_frame;
  logic        last_pixel;
  logic        last_line;

  logic [9:0]  accept_beat;
  logic [11:0] accept_line;
  logic        accept_last_line;

  // PIN REGISTERS
  // The data flop has no enable so that nothing sits between the pin and the flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      pin_valid <= samp_valid;
      ready_sent <= samp_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= samp_data;
  end

  assign beat_accepted = pin_valid & ready_sent;

  // SKID BUFFER
  // Ready leaves a flop, so up to two beats are already on their way when it falls.
  assign pixel_ready = (assembly_count == 2'd3) & (skid_count != 2'd0) & slot_open;
  assign emit = pixel_ready & write_allowed;
  assign skid_pop = (skid_count != 2'd0) & ((assembly_count != 2'd3) | emit);
  assign skid_kept = skid_count - {1'b0, skid_pop};
  assign skid_count_next = skid_kept + {1'b0, beat_accepted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      samp_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      samp_ready <= ({1'b0, skid_count_next} + {2'b00, samp_ready}) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && skid_count == 2'd2) begin
      skid_first <= skid_second;
    end else if (beat_accepted && skid_kept == 2'd0) begin
      skid_first <= pin_data;
    end
    if (beat_accepted && skid_kept == 2'd1) begin
      skid_second <= pin_data;
    end
  end

  // PIXEL ASSEMBLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_count <= 2'd0;
    end else if (emit) begin
      assembly_count <= 2'd0;
    end else if (skid_pop) begin
      assembly_count <= assembly_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 3; beat++) begin
      if (skid_pop && !emit && assembly_count == 2'(beat)) begin
        assembly_beat[beat] <= skid_first;
      end
    end
  end

  // PIXEL SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= SLOT_LAST;
    end else if (emit) begin
      slot_count <= 4'd0;
    end else if (!slot_open) begin
      slot_count <= slot_count + 4'd1;
    end
  end

  assign slot_open = (slot_count == SLOT_LAST);

  // PIXEL, LINE AND FRAME COUNTERS
  assign last_pixel = (next_pixel == 8'd255);
  assign last_line = (line_in_frame == cfg_lines - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pixel <= 8'd0;
      next_buffer <= 2'd0;
      line_in_frame <= 12'd0;
    end else if (emit) begin
      next_pixel <= next_pixel + 8'd1;
      if (last_pixel) begin
        next_buffer <= next_buffer + 2'd1;
        line_in_frame <= last_line ? 12'd0 : line_in_frame + 12'd1;
      end
    end
  end

  // PIXEL OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      frame_done <= 1'b0;
      interlock_stall <= 1'b0;
    end else begin
      pixel_valid <= emit;
      frame_done <= emit & last_pixel & last_line;
      interlock_stall <= pixel_ready & ~write_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pixel_data <= {skid_first, assembly_beat[2], assembly_beat[1], assembly_beat[0]};
      pixel_last <= last_pixel;
      pixel_line <= line_in_frame;
      pixel_buffer <= next_buffer;
      pixel_index <= next_pixel;
      pixel_close <= last_pixel & (line_in_frame >= 12'd4);
    end
  end

  // ACCEPTED BEAT COUNTERS
  // Counted at the pin because the wait for eigenvectors starts at acceptance.
  assign accept_last_line = (accept_line == cfg_lines - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_beat <= 10'd0;
      accept_line <= 12'd0;
      window_sample_last <= 1'b0;
    end else begin
      window_sample_last <= beat_accepted & (accept_beat == 10'd1023) & (accept_line >= 12'd4);
      if (beat_accepted) begin
        accept_beat <= accept_beat + 10'd1;
        if (accept_beat == 10'd1023) begin
          accept_line <= accept_last_line ? 12'd0 : accept_line + 12'd1;
        end
      end
    end
  end

endmodule
