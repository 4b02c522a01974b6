// Settles mutant 20 (rtl/dbf_sram_256x64.sv:26, '!we' stuck at 1 in the read_q capture).
// The mutant also captures the macro output in the cycle after a write. A word returned by the
// line buffer was read three cycles earlier, and its own capture lands in the edge before it is
// used, so the extra capture is always overwritten first. That holds only if a macro is never read
// and written in one cycle and every read names one of the five macros (a read of macro 5 to 7
// returns the stale word of macro 4). dbf_line_buffer_rule.sv assumes both here and
// dbf_line_reader_props.sv proves them.
// We keep a copy of every capture register as the mutant would fill it and compare it with the
// design's whenever that macro's word is returned. The line FIFO reads data only with data_valid.
module dbf_line_buffer_props (
  input logic             clk,
  input logic             rst_n,
  input logic [4:0]       ce,
  input logic             gate_enable,
  input logic [4:0][63:0] rd_out,
  input logic [4:0][63:0] rdata,
  input logic             data_valid,
  input logic [2:0]       data_macro
);

  logic             started = 1'b0;
  logic [4:0]       mutant_read_q;
  logic [4:0][63:0] mutant_rdata;
  logic [2:0]       select;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Capture registers of the mutant
  always_ff @(posedge clk)
    mutant_read_q <= ce;

  always_ff @(posedge clk)
    for (int m = 0; m < 5; m++)
      if (mutant_read_q[m])
        mutant_rdata[m] <= rd_out[m];

  // Macro whose word is returned, as the output case picks it
  assign select = (data_macro > 3'd4) ? 3'd4 : data_macro;

  always_comb
    if (started)
      for (int m = 0; m < 5; m++) begin
        assert (!ce[m] || gate_enable);
        if (data_valid && select == 3'(m))
          assert (rdata[m] == mutant_rdata[m]);
      end

endmodule

bind dbf_line_buffer dbf_line_buffer_props u_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .ce          (ce_q),
  .gate_enable (u_clock_gate.enable),
  .rd_out      ({g_macro[4].u_sram.rd_out, g_macro[3].u_sram.rd_out, g_macro[2].u_sram.rd_out,
                 g_macro[1].u_sram.rd_out, g_macro[0].u_sram.rd_out}),
  .rdata       ({rdata[4], rdata[3], rdata[2], rdata[1], rdata[0]}),
  .data_valid  (data_valid),
  .data_macro  (tag_macro[2])
);
