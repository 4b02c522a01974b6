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
  // that axi_clk reads only then.
  assign axi_high = q;

endmodule
