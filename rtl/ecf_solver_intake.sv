// Covariance requests in order of arrival, the staging register and its normalization shift.
module ecf_solver_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   cov_valid,
  input  logic [127:0] cov_data,
  output logic [3:0]   cov_ready,
  input  logic         load_allowed,      // the solver can take a new covariance soon
  output logic         staged_full,       // 16 beats and the shift are ready
  output logic [1:0]   staged_band,
  output logic         staged_last_beat,  // the cycle in which the last beat was taken
  output logic signed [5:0] staged_shift, // left shift, -7 to 23
  output logic         staged_clear,      // no diagonal entry is positive
  input  logic         release_staging,   // the solver has read every entry
  input  logic [3:0]   read_index_a,
  input  logic [3:0]   read_index_b,
  output logic [31:0]  read_data_a,
  output logic [31:0]  read_data_b
);

  logic [3:0]  pending;
  logic [3:0]  older [0:3];       // older[i][j]: band i requested before band j
  logic [3:0]  requesting;
  logic        serving;
  logic [1:0]  served_band;
  logic [3:0]  beat;
  logic        take;
  logic        last_take;
  logic [3:0]  oldest;
  logic        grant;
  logic [1:0]  grant_band;
  logic [31:0] beat_data;
  logic [31:0] staging [0:15];
  logic [15:0] staging_gated_clk;
  logic [2:0]  max_phase;
  logic signed [31:0] max_low;
  logic signed [31:0] max_high;
  logic signed [31:0] max_all;
  logic [4:0]  length;

  // REQUESTS
  assign requesting = cov_valid & ~pending & ~({3'd0, serving} << served_band);

  always_comb begin
    for (int band = 0; band < 4; band++) begin
      oldest[band] = pending[band];
      for (int other = 0; other < 4; other++) begin
        if (other != band && pending[other] && !older[band][other]) begin
          oldest[band] = 1'b0;
        end
      end
    end
  end

  assign grant = load_allowed & ~staged_full & ~serving & (|oldest);

  always_comb begin
    grant_band = 2'd0;
    for (int band = 3; band >= 0; band--) begin
      if (oldest[band]) begin
        grant_band = band[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      for (int band = 0; band < 4; band++) begin
        older[band] <= 4'd0;
      end
    end else begin
      for (int band = 0; band < 4; band++) begin
        if (requesting[band]) begin
          // Earlier requests are older, and requests of the same cycle go by band index.
          for (int other = 0; other < 4; other++) begin
            older[band][other] <= requesting[other] && band < other;
            older[other][band] <= pending[other] || (requesting[other] && other < band);
          end
        end
      end
      pending <= (pending | requesting) & ~({3'd0, grant} << grant_band);
    end
  end

  // TRANSFER
  assign take = serving & cov_valid[served_band] & cov_ready[served_band];
  assign last_take = take & (beat == 4'd15);
  assign beat_data = cov_data[32 * served_band +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      served_band <= 2'd0;
      beat <= 4'd0;
      cov_ready <= 4'd0;
      staged_full <= 1'b0;
      staged_band <= 2'd0;
      staged_last_beat <= 1'b0;
    end else begin
      staged_last_beat <= last_take;
      if (grant) begin
        serving <= 1'b1;
        served_band <= grant_band;
        beat <= 4'd0;
        cov_ready <= 4'd1 << grant_band;
      end else if (last_take) begin
        serving <= 1'b0;
        cov_ready <= 4'd0;
      end
      if (take) begin
        beat <= beat + 4'd1;
      end
      if (last_take) begin
        staged_full <= 1'b1;
        staged_band <= served_band;
      end else if (release_staging) begin
        staged_full <= 1'b0;
      end
    end
  end

  // STAGING REGISTER
  for (genvar entry = 0; entry < 16; entry++) begin : g_staging
    ecf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && beat == entry),
      .test_enable (test_mode),
      .gated_clk   (staging_gated_clk[entry])
    );

    logic [31:0] stored;

    always_ff @(posedge staging_gated_clk[entry]) begin
      stored <= beat_data;
    end

    assign staging[entry] = stored;
  end

  assign read_data_a = staging[read_index_a];
  assign read_data_b = staging[read_index_b];

  // LARGEST DIAGONAL AND SHIFT
  // The four diagonal beats come first, so the shift is ready long before the last beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_phase <= 3'd0;
    end else if (take && beat == 4'd3) begin
      max_phase <= 3'd1;
    end else if (max_phase != 3'd0 && max_phase != 3'd4) begin
      max_phase <= max_phase + 3'd1;
    end else if (grant) begin
      max_phase <= 3'd0;
    end
  end

  always_comb begin
    length = 5'd0;
    for (int position = 0; position < 31; position++) begin
      if (max_all[position]) begin
        length = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (max_phase == 3'd1) begin
      max_low <= ($signed(staging[0]) > $signed(staging[1])) ? staging[0] : staging[1];
      max_high <= ($signed(staging[2]) > $signed(staging[3])) ? staging[2] : staging[3];
    end
    if (max_phase == 3'd2) begin
      max_all <= (max_low > max_high) ? max_low : max_high;
    end
    if (max_phase == 3'd3) begin
      staged_clear <= (max_all <= 0);
      staged_shift <= 6'sd24 - $signed({1'b0, length});
    end
  end

endmodule
