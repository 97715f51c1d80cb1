// Normalization shifter: one covariance mantissa to a saturated 27-bit entry.
module ecf_solver_shift (
  input  logic [31:0]       value,
  input  logic signed [5:0] shift,    // left shift, -7 to 23
  input  logic              clear,
  output logic [26:0]       result
);

  logic signed [54:0] widened;
  logic signed [54:0] shifted;

  assign widened = {{23{value[31]}}, value};

  always_comb begin
    if (shift[5]) begin
      shifted = widened >>> (-shift);
    end else begin
      shifted = widened <<< shift;
    end
    if (clear) begin
      result = 27'd0;
    end else if (shifted > 55'sd67108863) begin
      result = 27'd67108863;
    end else if (shifted < -55'sd67108864) begin
      result = -27'sd67108864;
    end else begin
      result = shifted[26:0];
    end
  end

endmodule
