// Deblocking and deringing of one output pair per window step, at a fixed latency of five cycles.
// Both filters read the same unfiltered window, which is registered once here so that the window
// flops only drive the range test of the deringing lanes and a short hop to this register. Luma
// takes the deblocked value where a marked boundary changed the pixel and the deringed value
// elsewhere, chroma is only deblocked. Under bypass the marks are dropped and the deringing lanes
// are off, so the pair leaves unchanged.
module dbf_filter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the filter fields are read here.
  input  dbf_pkg::settings_t    settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic                  win_eol,
  input  logic [4:0][5:0][9:0]  win_luma,
  input  logic [4:0][4:0][9:0]  win_cb,
  input  logic [4:0][4:0][9:0]  win_cr,
  input  logic [3:0]            col_mark,
  input  logic [1:0]            row_mark,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic [39:0]           out_data
);

  localparam int LATENCY = 5;

  logic                  deblock_active;
  logic                  dering_active;

  logic [4:0][5:0][9:0]  luma_q;
  logic [4:0][4:0][9:0]  cb_q;
  logic [4:0][4:0][9:0]  cr_q;
  logic [3:0]            col_mark_q;
  logic [1:0]            row_mark_q;

  logic [1:0][9:0]       deblocked_luma;
  logic [1:0][9:0]       deblocked_chroma;
  logic [1:0]            modified;
  logic [1:0]            hold;
  logic [1:0][9:0]       smooth;
  logic [1:0][9:0]       luma;

  logic [LATENCY-2:0]    valid_pipe;
  logic [LATENCY-2:0]    first_pipe;
  logic [LATENCY-2:0]    eol_pipe;

  assign deblock_active = settings.deblock_en && !settings.bypass;
  assign dering_active  = settings.dering_en && !settings.bypass;

  // window register
  // Samples that no filter reads are left to synthesis to drop.
  always_ff @(posedge clk) begin
    luma_q     <= win_luma;
    cb_q       <= win_cb;
    cr_q       <= win_cr;
    col_mark_q <= col_mark;
    row_mark_q <= row_mark;
  end

  dbf_deblock u_deblock (
    .clk        (clk),
    .enable     (deblock_active),
    .det_thr    (settings.det_thr),
    .edge_thr   (settings.edge_thr),
    .strength_y (settings.strength_y),
    .strength_c (settings.strength_c),
    .luma       (luma_q),
    .cb         (cb_q),
    .cr         (cr_q),
    .col_mark   (col_mark_q),
    .row_mark   (row_mark_q),
    .out_luma   (deblocked_luma),
    .out_chroma (deblocked_chroma),
    .modified   (modified)
  );

  dbf_dering u_dering (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (dering_active),
    .sigma     (settings.sigma),
    .edge_thr  (settings.dr_edge_thr),
    .win_luma  (win_luma),
    .luma      (luma_q),
    .hold      (hold),
    .smooth    (smooth)
  );

  // stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      eol_pipe   <= '0;
      out_valid  <= 1'b0;
      out_sof    <= 1'b0;
      out_eol    <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-3:0], win_valid};
      first_pipe <= {first_pipe[LATENCY-3:0], win_first};
      eol_pipe   <= {eol_pipe[LATENCY-3:0], win_eol};
      out_valid  <= valid_pipe[LATENCY-2];
      out_sof    <= first_pipe[LATENCY-2];
      out_eol    <= eol_pipe[LATENCY-2];
    end
  end

  // output select
  // The deblocked value stands in for the input pixel, because an unmodified pixel leaves the
  // deblocker unchanged. The lanes hold stale values while dering_active is low, so they are
  // never selected then.
  for (genvar i = 0; i < 2; i++) begin : g_luma
    assign luma[i] = (modified[i] || hold[i] || !dering_active) ? deblocked_luma[i] : smooth[i];
  end

  always_ff @(posedge clk)
    out_data <= {deblocked_chroma[1], luma[1], deblocked_chroma[0], luma[0]};

endmodule
