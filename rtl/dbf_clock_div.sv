// AXI clock, core_clk divided by two
module dbf_clock_div (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_high
);

  logic reset_sample;
  logic q;

  // previous reset sample, deliberately without a reset
  always_ff @(posedge core_clk)
    reset_sample <= core_rst_n;

  // The divider keeps running through both resets so that the AXI side stays clocked
  // during a core reset. Its phase is only set when core_rst_n is released, which can
  // stretch one low phase to two core cycles but never shortens a pulse.
  always_ff @(posedge core_clk)
    if (core_rst_n && !reset_sample)
      q <= 1'b0;
    else
      q <= !q;

  // scan bypass
  assign axi_clk = test_mode ? core_clk : q;

  // While q is high the next core edge cannot raise axi_clk, so the core writes the registers
  // that axi_clk reads only then. The layout clocks q from the root of the tree, well ahead of
  // the core's flops, so the core reads the phase from a twin of q on the core tree instead.
  logic twin;

  always_ff @(posedge core_clk)
    if (core_rst_n && !reset_sample)
      twin <= 1'b0;
    else
      twin <= !twin;

  assign axi_high = twin;

  // twin equals q from the first release of core_rst_n on
  // Simulation checks: the formal front end takes no implication
`ifndef SYNTHESIS
  a_twin_set  : assert property (@(posedge core_clk) (core_rst_n && !reset_sample) |=> (twin == q));
  a_twin_kept : assert property (@(posedge core_clk) (twin == q) |=> (twin == q));
`endif

endmodule
