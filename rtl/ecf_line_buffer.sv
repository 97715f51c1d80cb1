// Four line SRAMs used as a ring of lines, with the read-before-write interlock.
module ecf_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   next_buffer,
  input  logic [7:0]   next_pixel,
  output logic         write_allowed,
  input  logic         pixel_valid,
  input  logic [127:0] pixel_data,
  input  logic [1:0]   pixel_buffer,
  input  logic [7:0]   pixel_index,
  input  logic         pixel_close,
  input  logic         read_request,
  input  logic [1:0]   read_buffer,
  input  logic [7:0]   read_pixel,
  output logic         read_valid,
  output logic         read_word,
  output logic [63:0]  read_data,
  input  logic         release_valid,
  input  logic [1:0]   release_buffer
);

  logic [3:0]  pending;
  logic [3:0]  read_done;
  logic [1:0]  progress_buffer;
  logic [8:0]  progress_count;            // pixels of progress_buffer read so far
  logic        read_ahead;

  logic        second_valid;
  logic [1:0]  second_buffer;
  logic [7:0]  second_pixel;
  logic        read_now;
  logic [1:0]  read_now_buffer;
  logic [8:0]  read_now_address;

  logic [1:0]  write_count;
  logic [1:0]  write_buffer;
  logic [7:0]  write_pixel;
  logic        write_now;
  logic [8:0]  write_address;
  logic        write_upper;

  logic [3:0]  memory_enable;
  logic [3:0]  memory_write;
  logic [8:0]  memory_address [4];
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data [4];
  logic [3:0]  memory_read_done;
  logic [3:0]  capture_clk;
  logic [63:0] capture [4];

  logic [2:0]  output_valid;
  logic [2:0]  output_word;
  logic [1:0]  output_buffer [3];

  // INTERLOCK
  // A pending center keeps its pixels until projection has read them, and keeps
  // pixel 255 until projection has finished with the center's eigenvectors.
  assign read_ahead = (progress_buffer == next_buffer) & (progress_count > {1'b0, next_pixel});
  assign write_allowed = ~pending[next_buffer] | ((next_pixel != 8'd255) & (read_done[next_buffer] | read_ahead));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      read_done <= 4'd0;
      progress_buffer <= 2'd0;
      progress_count <= 9'd0;
    end else begin
      if (release_valid) begin
        pending[release_buffer] <= 1'b0;
        read_done[release_buffer] <= 1'b0;
      end
      if (pixel_valid && pixel_close) begin
        pending[pixel_buffer - 2'd2] <= 1'b1;
      end
      if (second_valid) begin
        progress_buffer <= second_buffer;
        progress_count <= {1'b0, second_pixel} + 9'd1;
        if (second_pixel == 8'd255) begin
          read_done[second_buffer] <= 1'b1;
        end
      end else if (release_valid && release_buffer == progress_buffer) begin
        progress_count <= 9'd0;
      end
    end
  end

  // READ REQUESTS
  // Both words of a pixel are read in consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      second_buffer <= read_buffer;
      second_pixel <= read_pixel;
    end
  end

  assign read_now = read_request | second_valid;
  assign read_now_buffer = read_request ? read_buffer : second_buffer;
  assign read_now_address = read_request ? {read_pixel, 1'b0} : {second_pixel, 1'b1};

  // WRITE QUEUE
  // A read of the same SRAM goes first and the write takes the next free cycle.
  assign write_now = (write_count != 2'd0) & ~(read_now & (read_now_buffer == write_buffer));
  assign write_address = {write_pixel, write_count == 2'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 2'd0;
    end else if (pixel_valid) begin
      write_count <= 2'd2;
    end else if (write_now) begin
      write_count <= write_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      write_buffer <= pixel_buffer;
      write_pixel <= pixel_index;
    end
  end

  // SRAM PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 4'd0;
      memory_write <= 4'd0;
      memory_read_done <= 4'd0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        memory_enable[line] <= (read_now & (read_now_buffer == 2'(line))) | (write_now & (write_buffer == 2'(line)));
        memory_write[line] <= write_now & (write_buffer == 2'(line));
        memory_read_done[line] <= memory_enable[line] & ~memory_write[line];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 4; line++) begin
      if (read_now && read_now_buffer == 2'(line)) begin
        memory_address[line] <= read_now_address;
      end else if (write_now && write_buffer == 2'(line)) begin
        memory_address[line] <= write_address;
      end
    end
    write_upper <= write_count == 2'd1;
  end

  // The pixel register holds its value for a whole pixel slot, which covers both writes.
  assign memory_write_data = write_upper ? pixel_data[127:64] : pixel_data[63:0];

  ecf_sram_512x64 u_line0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[0])
  );

  ecf_sram_512x64 u_line1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[1])
  );

  ecf_sram_512x64 u_line2 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[2])
  );

  ecf_sram_512x64 u_line3 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[3])
  );

  // READ CAPTURE
  // The macro output has 6.42 ns clock-to-output, so it goes straight into a gated register.
  for (genvar line = 0; line < 4; line++) begin : g_capture
    ecf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (memory_read_done[line]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[line])
    );

    logic [63:0] word;

    always_ff @(posedge capture_clk[line]) begin
      word <= memory_read_data[line];
    end

    assign capture[line] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 3'd0;
    end else begin
      output_valid <= {output_valid[1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    output_word <= {output_word[1:0], second_valid};
    output_buffer[0] <= read_now_buffer;
    output_buffer[1] <= output_buffer[0];
    output_buffer[2] <= output_buffer[1];
  end

  assign read_valid = output_valid[2];
  assign read_word = output_word[2];
  assign read_data = capture[output_buffer[2]];

endmodule
