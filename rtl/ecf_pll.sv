// Clock multiplier, an empty shell of the analog macro for synthesis.

// The attribute keeps the instance when a tool would otherwise drop an empty module.
(* blackbox *)
module ecf_pll (
  input  logic       REF_CLK,
  input  logic       RESET,
  input  logic [4:0] REF_DIV,
  input  logic [7:0] FB_DIV,
  input  logic [3:0] POST_DIV,
  output logic       CLK_OUT,
  output logic       LOCK
);

endmodule
