// Histogram macro with its read-capture register
module dbf_sram_256x128 (
  input  logic        clk,
  input  logic        sram_clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] rd_out;
  logic        read_q;

  fakeram_256x128 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (ce)
  );

  // The macro drives X after a cycle without ce, so capture only after a read.
  always_ff @(posedge clk)
    read_q <= ce && !we;

  always_ff @(posedge clk)
    if (read_q)
      rdata <= rd_out;

endmodule
