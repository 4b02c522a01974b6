// Boundary detector for the histograms.
// For each accumulated window step we score the luma column boundaries at x = 2p and 2p+1 and the
// row boundary at y for both pixels of the pair. The operands are registered first and the scores
// after the step score, so the outputs trail the window by two cycles.
module dbf_detector (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            det_thr,
  input  logic [9:0]            edge_thr,
  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic                  win_last,
  input  logic                  win_sol,
  input  logic                  win_eol,
  input  logic [10:0]           win_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0][5:0][9:0]  win_luma,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  score_valid,
  output logic                  score_first,
  output logic                  score_last,
  output logic                  score_sol,
  output logic                  score_eol,
  output logic [10:0]           score_x,
  output logic [1:0][3:0]       col_score,
  output logic [1:0][3:0]       row_score
);

  logic                 op_valid;
  logic                 op_first;
  logic                 op_last;
  logic                 op_sol;
  logic                 op_eol;
  logic [10:0]          op_x;
  logic [4:0][9:0]      mid_row;
  logic [1:0][9:0]      row_0;
  logic [1:0][9:0]      row_1;
  logic [1:0][9:0]      row_3;
  logic [1:0][3:0]      col_next;
  logic [1:0][3:0]      row_next;
  logic [3:0]           unused_reject;

  // operand registers
  always_ff @(posedge clk)
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= win_valid;

  always_ff @(posedge clk)
    if (win_valid) begin
      op_first <= win_first;
      op_last  <= win_last;
      op_sol   <= win_sol;
      op_eol   <= win_eol;
      op_x     <= win_x;
      mid_row  <= win_luma[2][4:0];
      row_0    <= win_luma[0][3:2];
      row_1    <= win_luma[1][3:2];
      row_3    <= win_luma[3][3:2];
    end

  // column boundaries at 2p and 2p+1
  for (genvar i = 0; i < 2; i++) begin : g_col
    dbf_step_score u_score (
      .p1       (mid_row[i]),
      .p0       (mid_row[i+1]),
      .q0       (mid_row[i+2]),
      .q1       (mid_row[i+3]),
      .oa       (row_3[i]),
      .ob       (row_1[i]),
      .det_thr  (det_thr),
      .edge_thr (edge_thr),
      .score    (col_next[i]),
      .reject   (unused_reject[i])
    );
  end

  // row boundary at y, columns 2p and 2p+1
  for (genvar i = 0; i < 2; i++) begin : g_row
    dbf_step_score u_score (
      .p1       (row_0[i]),
      .p0       (row_1[i]),
      .q0       (mid_row[i+2]),
      .q1       (row_3[i]),
      .oa       (mid_row[i+3]),
      .ob       (mid_row[i+1]),
      .det_thr  (det_thr),
      .edge_thr (edge_thr),
      .score    (row_next[i]),
      .reject   (unused_reject[i+2])
    );
  end

  // score registers
  always_ff @(posedge clk)
    if (!rst_n)
      score_valid <= 1'b0;
    else
      score_valid <= op_valid;

  always_ff @(posedge clk)
    if (op_valid) begin
      score_first <= op_first;
      score_last  <= op_last;
      score_sol   <= op_sol;
      score_eol   <= op_eol;
      score_x     <= op_x;
      col_score   <= col_next;
      row_score   <= row_next;
    end

endmodule
