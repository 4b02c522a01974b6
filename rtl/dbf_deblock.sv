// Deblocking of one output pair across the marked grid lines.
// Every boundary that touches the pair is scored from the unfiltered window: three luma columns,
// two luma rows under each pixel, and the left, right, upper and lower boundaries of each chroma
// sample. A pixel adds the deltas of its marked boundaries and is clipped once. Results are
// registered three cycles after the window register of the filter.
module dbf_deblock (
  input  logic                  clk,
  input  logic                  enable,
  input  logic [9:0]            det_thr,
  input  logic [9:0]            edge_thr,
  input  logic [63:0]           strength_y,
  input  logic [63:0]           strength_c,
  /* verilator lint_off UNUSEDSIGNAL */
  // The corner samples of the window lie on no boundary of the pair.
  input  logic [4:0][5:0][9:0]  luma,
  input  logic [4:0][4:0][9:0]  cb,
  input  logic [4:0][4:0][9:0]  cr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            col_mark,
  input  logic [1:0]            row_mark,
  output logic [1:0][9:0]       out_luma,
  output logic [1:0][9:0]       out_chroma,
  output logic [1:0]            modified
);

  logic [2:0]                col_marks;
  logic [1:0]                chroma_marks;
  logic [1:0]                row_marks;
  logic [1:0][4:0][4:0][9:0] chroma;

  logic signed [6:0]         col_delta [3];
  logic [2:0]                col_changed;
  logic signed [6:0]         row_delta [2][2];
  logic [1:0][1:0]           row_changed;
  logic signed [6:0]         chroma_delta [2][4];
  /* verilator lint_off UNUSEDSIGNAL */
  // Only luma reports a modified pixel.
  logic [1:0][3:0]           chroma_changed;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0][9:0]           luma_q;
  logic [1:0][9:0]           luma_qq;
  logic [1:0][9:0]           chroma_q;
  logic [1:0][9:0]           chroma_qq;

  logic signed [11:0]        luma_sum [2];
  logic signed [11:0]        chroma_sum [2];

  // marks
  assign col_marks       = enable ? col_mark[2:0] : 3'b000;
  assign chroma_marks[0] = enable && (col_mark[0] || col_mark[1]);
  assign chroma_marks[1] = enable && (col_mark[2] || col_mark[3]);
  assign row_marks       = enable ? row_mark : 2'b00;

  assign chroma[0] = cb;
  assign chroma[1] = cr;

  // luma column boundaries at window columns 2, 3 and 4
  for (genvar k = 0; k < 3; k++) begin : g_luma_col
    dbf_deblock_boundary u_boundary (
      .clk      (clk),
      .p1       (luma[2][k]),
      .p0       (luma[2][k+1]),
      .q0       (luma[2][k+2]),
      .q1       (luma[2][k+3]),
      .oa       (luma[3][k+2]),
      .ob       (luma[1][k+2]),
      .det_thr  (det_thr),
      .edge_thr (edge_thr),
      .strength (strength_y),
      .mark     (col_marks[k]),
      .delta    (col_delta[k]),
      .changed  (col_changed[k])
    );
  end

  // luma row boundaries y and y+1 under each pixel
  for (genvar i = 0; i < 2; i++) begin : g_luma_pixel
    for (genvar j = 0; j < 2; j++) begin : g_row
      dbf_deblock_boundary u_boundary (
        .clk      (clk),
        .p1       (luma[j][i+2]),
        .p0       (luma[j+1][i+2]),
        .q0       (luma[j+2][i+2]),
        .q1       (luma[j+3][i+2]),
        .oa       (luma[j+2][i+3]),
        .ob       (luma[j+2][i+1]),
        .det_thr  (det_thr),
        .edge_thr (edge_thr),
        .strength (strength_y),
        .mark     (row_marks[j]),
        .delta    (row_delta[i][j]),
        .changed  (row_changed[i][j])
      );
    end
  end

  // chroma boundaries: left, right, row y, row y+1
  for (genvar m = 0; m < 2; m++) begin : g_chroma
    for (genvar k = 0; k < 2; k++) begin : g_col
      dbf_deblock_boundary u_boundary (
        .clk      (clk),
        .p1       (chroma[m][2][k]),
        .p0       (chroma[m][2][k+1]),
        .q0       (chroma[m][2][k+2]),
        .q1       (chroma[m][2][k+3]),
        .oa       (chroma[m][3][k+2]),
        .ob       (chroma[m][1][k+2]),
        .det_thr  (det_thr),
        .edge_thr (edge_thr),
        .strength (strength_c),
        .mark     (chroma_marks[k]),
        .delta    (chroma_delta[m][k]),
        .changed  (chroma_changed[m][k])
      );
    end

    for (genvar j = 0; j < 2; j++) begin : g_row
      dbf_deblock_boundary u_boundary (
        .clk      (clk),
        .p1       (chroma[m][j][2]),
        .p0       (chroma[m][j+1][2]),
        .q0       (chroma[m][j+2][2]),
        .q1       (chroma[m][j+3][2]),
        .oa       (chroma[m][j+2][3]),
        .ob       (chroma[m][j+2][1]),
        .det_thr  (det_thr),
        .edge_thr (edge_thr),
        .strength (strength_c),
        .mark     (row_marks[j]),
        .delta    (chroma_delta[m][j+2]),
        .changed  (chroma_changed[m][j+2])
      );
    end
  end

  // centre samples alongside the boundaries
  always_ff @(posedge clk) begin
    luma_q    <= {luma[2][3], luma[2][2]};
    chroma_q  <= {cr[2][2], cb[2][2]};
    luma_qq   <= luma_q;
    chroma_qq <= chroma_q;
  end

  // sums: a pixel is q0 of its left and upper boundary and p0 of its right and lower one
  assign luma_sum[0] = $signed({2'b00, luma_qq[0]}) - 12'(col_delta[0]) + 12'(col_delta[1]) - 12'(row_delta[0][0]) + 12'(row_delta[0][1]);
  assign luma_sum[1] = $signed({2'b00, luma_qq[1]}) - 12'(col_delta[1]) + 12'(col_delta[2]) - 12'(row_delta[1][0]) + 12'(row_delta[1][1]);

  for (genvar m = 0; m < 2; m++) begin : g_chroma_sum
    assign chroma_sum[m] = $signed({2'b00, chroma_qq[m]}) - 12'(chroma_delta[m][0]) + 12'(chroma_delta[m][1]) - 12'(chroma_delta[m][2]) + 12'(chroma_delta[m][3]);
  end

  // clip once
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      out_luma[i]   <= clip_pixel(luma_sum[i]);
      out_chroma[i] <= clip_pixel(chroma_sum[i]);
    end
    modified[0] <= col_changed[0] || col_changed[1] || row_changed[0][0] || row_changed[0][1];
    modified[1] <= col_changed[1] || col_changed[2] || row_changed[1][0] || row_changed[1][1];
  end

  function automatic logic [9:0] clip_pixel(input logic signed [11:0] value);
    if (value < 0)
      return 10'd0;
    else if (value > 12'sd1023)
      return 10'd1023;
    else
      return value[9:0];
  endfunction

endmodule
