// Grid search under the global clock of a multiclock proof: core_clk toggles in every step and the
// inputs change only with its rising edge, as the core registers that drive them do.
module dbf_grid_search_clocked (
  input         clk,
  input         rst_n,
  input         test_mode,
  input [273:0] settings,
  input         start,
  input         abort,
  input [11:0]  width,
  input [11:0]  height,
  input [127:0] hist_rd_data
);

  dbf_grid_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .settings     (settings),
    .start        (start),
    .abort        (abort),
    .width        (width),
    .height       (height),
    .hist_rd_data (hist_rd_data)
  );

  reg         first_step = 1'b1;
  reg         last_clk;
  reg [429:0] last_inputs;

  wire [429:0] inputs = {rst_n, test_mode, settings, start, abort, width, height, hist_rd_data};

  always @($global_clock) begin
    first_step  <= 1'b0;
    last_clk    <= clk;
    last_inputs <= inputs;
  end

  always @* begin
    if (!first_step) begin
      assume (clk != last_clk);
      if (!clk)
        assume (inputs == last_inputs);
    end
  end

endmodule
