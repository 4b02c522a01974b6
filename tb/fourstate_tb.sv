// Power-up of dbf in four states: no control output unknown after the resets
`timescale 1ns/1ps

module fourstate_tb;

  localparam real HIGH_NS       = 0.471;
  localparam real LOW_NS        = 0.470;
  localparam int  CORE_RESET    = 16;
  localparam int  AXI_RESET     = 4;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  REPORT_LIMIT  = 20;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [39:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_valid = 1'b0;
  wire         in_ready;
  wire  [39:0] out_data;
  wire         out_sof;
  wire         out_eol;
  wire         out_valid;
  logic        out_ready = 1'b1;
  logic        s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire         irq;
  wire         axi_clk_out;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  dbf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .axi_clk_out   (axi_clk_out),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out),
    .test_mode     (test_mode)
  );

  // core_clk, 941 ps
  always begin
    #(LOW_NS) core_clk = 1'b1;
    #(HIGH_NS) core_clk = 1'b0;
  end

  // Control outputs that are unknown now
  function automatic string unknown_names();
    string names = "";
    if ($isunknown(in_ready))      names = {names, " in_ready"};
    if ($isunknown(out_valid))     names = {names, " out_valid"};
    if ($isunknown(out_sof))       names = {names, " out_sof"};
    if ($isunknown(out_eol))       names = {names, " out_eol"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bresp))   names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rdata))   names = {names, " s_axi_rdata"};
    if ($isunknown(s_axi_rresp))   names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
    if ($isunknown(irq))           names = {names, " irq"};
    if ($isunknown(axi_clk_out))   names = {names, " axi_clk_out"};
    return names;
  endfunction

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("fourstate_tb: %s", text);
  endtask

  int    axi_rises;
  int    axi_high;
  string unknown;

  // Resets change at the falling edge of core_clk, away from the rising edges of both clocks.
  initial begin
    repeat (CORE_RESET)
      @(negedge core_clk);
    core_rst_n = 1'b1;

    // The divider has no reset, so axi_clk_out is x until it sees core_rst_n rise.
    axi_rises = 0;
    for (int cycle = 0; axi_rises < AXI_RESET; cycle++) begin
      if (cycle >= 8 * AXI_RESET) begin
        fail($sformatf("axi_clk_out rose %0d times in %0d core cycles after core_rst_n", axi_rises, cycle));
        break;
      end
      @(posedge core_clk);
      #(HIGH_NS / 2);
      if (axi_clk_out === 1'b1)
        axi_rises++;
      @(negedge core_clk);
    end
    s_axi_aresetn = 1'b1;

    // Both halves of each core cycle are sampled, so both levels of axi_clk_out are seen.
    axi_high = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      unknown = unknown_names();
      if (unknown != "")
        fail($sformatf("cycle %0d after reset, low half, unknown:%s", cycle, unknown));
      @(posedge core_clk);
      #(HIGH_NS / 2);
      unknown = unknown_names();
      if (unknown != "")
        fail($sformatf("cycle %0d after reset, high half, unknown:%s", cycle, unknown));
      axi_high += axi_clk_out === 1'b1;
    end
    if (axi_high != CHECK_CYCLES / 2)
      fail($sformatf("axi_clk_out high in %0d of %0d core cycles", axi_high, CHECK_CYCLES));

    if (failures == 0) begin
      $display("fourstate_tb: PASS, control outputs known for %0d core cycles after reset", CHECK_CYCLES);
      $finish;
    end
    $fatal(1, "fourstate_tb: FAIL, %0d failures", failures);
  end

endmodule
