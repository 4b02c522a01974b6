// Clock gate cell for the proofs, open on every edge
// The proofs run on one clock, so the gated macro clock is taken as core_clk. This is exact for
// the macro model, which acts only on an edge with ce_in high, as long as every macro's ce implies
// the gate enable. The line buffer proof asserts that condition.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
