// Scan shift through every chain of the dbf netlist
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  EXTRA_SHIFTS   = 32;
  localparam int  REPORT_LIMIT   = 20;

  logic              core_clk;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs at rest, outputs open
  dbf dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .in_data       (40'd0),
    .in_sof        (1'b0),
    .in_eol        (1'b0),
    .in_valid      (1'b0),
    .in_ready      (),
    .out_data      (),
    .out_sof       (),
    .out_eol       (),
    .out_valid     (),
    .out_ready     (1'b0),
    .s_axi_aresetn (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .axi_clk_out   (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD_NS) core_clk = ~core_clk;
  end

  int                chain_length [CHAINS];
  bit                chain_inverted [CHAINS];
  int                netlist_chains;
  int                shortest;
  int                longest;
  int                shifts;
  logic [CHAINS-1:0] shifted [];
  int                errors;
  int                unknown_checks;
  int                value_checks;

  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $error("scan_shift_tb: no plusarg +%s", name);
      return -1;
    end
    return value;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("scan_shift_tb: %s", message);
  endtask

  // Chain lengths and inversions of the netlist under test
  initial begin
    errors = 0;
    unknown_checks = 0;
    value_checks = 0;
    netlist_chains = plusarg("chains");
    if (netlist_chains != CHAINS) begin
      $error("scan_shift_tb: the netlist has %0d chains, the bench %0d", netlist_chains, CHAINS);
      $finish;
    end
    shortest = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = plusarg($sformatf("chain_length_%0d", c));
      chain_inverted[c] = plusarg($sformatf("chain_inverted_%0d", c)) == 1;
      if (chain_length[c] < 1) begin
        $error("scan_shift_tb: chain %0d has no length", c);
        $finish;
      end
      if (c == 0 || chain_length[c] < shortest)
        shortest = chain_length[c];
      if (chain_length[c] > longest)
        longest = chain_length[c];
    end

    // The chains fill with random bits, and a second length of them pushes every bit out.
    shifts = 2 * longest + EXTRA_SHIFTS;
    shifted = new[shifts];
    for (int n = 0; n < shifts; n++)
      for (int c = 0; c < CHAINS; c++)
        shifted[n][c] = 1'($urandom_range(1));

    // The first rising edge comes at half a period. From then on the scan inputs change and the
    // outputs are sampled on the falling edge, away from the capture.
    scan_in = shifted[0];
    for (int n = 1; n <= shifts; n++) begin
      @(negedge core_clk);
      check(n);
      if (n < shifts)
        scan_in = shifted[n];
    end

    if (errors == 0 && unknown_checks > 0 && value_checks > 0) begin
      $display("scan_shift_tb: %0d chains, %0d to %0d flops, %0d shifts, %0d unknown and %0d known bits checked",
               CHAINS, shortest, longest, shifts, unknown_checks, value_checks);
      $display("scan_shift_tb: PASS");
    end else begin
      $error("scan_shift_tb: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

  // After n rising edges a chain of length L shows at scan_out the bit shifted in at edge n-L+1,
  // and is unknown before the first bit arrives.
  task automatic check(int n);
    for (int c = 0; c < CHAINS; c++) begin
      if (n < chain_length[c]) begin
        unknown_checks++;
        if (!$isunknown(scan_out[c]))
          report($sformatf("chain %0d: scan_out is %b after %0d shifts, before its first bit can arrive",
                           c, scan_out[c], n));
      end else begin
        logic expected;
        expected = shifted[n - chain_length[c]][c] ^ chain_inverted[c];
        value_checks++;
        if (scan_out[c] !== expected)
          report($sformatf("chain %0d: scan_out is %b after %0d shifts, expected %b", c, scan_out[c], n,
                           expected));
      end
    end
  endtask

endmodule
