// Flow lane output register and its queue.
module ecf_band_output #(
  parameter int DEPTH = 6                    // 2 to 8 words
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  output logic        word_taken,            // a word left the queue in the previous cycle
  output logic        flow_valid,
  output logic [15:0] flow_data,
  input  logic        flow_ready
);

  logic [15:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        occupied;
  logic        take;
  logic        pop;

  // OUTPUT REGISTER
  // flow_ready reaches only the enables below, the pointer and the count.
  assign take = flow_ready | ~flow_valid;
  assign pop = take & occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_valid <= 1'b0;
    end else if (take) begin
      flow_valid <= occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      flow_data <= queue[read_pointer];
    end
  end

  // NEXT COUNT
  // Both outcomes of pop are formed without flow_ready, which then only selects between them: the port has
  // 3.0 ns inside the band, and the sum and compare behind the select missed it by 0.124 ns.
  logic [3:0] count_kept;
  logic [3:0] count_popped;
  logic       kept_occupied;
  logic       popped_occupied;

  assign count_kept = count + {3'd0, word_valid};
  assign count_popped = count_kept - 4'd1;
  assign kept_occupied = count_kept != 4'd0;
  assign popped_occupied = count_popped != 4'd0;

  // QUEUE
  // The projection issues a pixel only when a place is free, so a word never
  // arrives at a full queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      occupied <= 1'b0;
      word_taken <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= pop ? count_popped : count_kept;
      occupied <= pop ? popped_occupied : kept_occupied;
      word_taken <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue[write_pointer] <= word_data;
    end
  end

endmodule
