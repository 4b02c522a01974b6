// One deblocking boundary: step score and filter offset, then the clipped delta
module dbf_deblock_boundary (
  input  logic              clk,
  input  logic [9:0]        p1,
  input  logic [9:0]        p0,
  input  logic [9:0]        q0,
  input  logic [9:0]        q1,
  input  logic [9:0]        oa,
  input  logic [9:0]        ob,
  input  logic [9:0]        det_thr,
  input  logic [9:0]        edge_thr,
  input  logic [63:0]       strength,
  input  logic              mark,
  output logic signed [6:0] delta,
  output logic              changed
);

  logic [3:0]          score;
  logic                reject;
  logic signed [13:0]  offset_sum;
  logic [3:0]          score_q;
  logic                reject_q;
  logic signed [10:0]  offset_q;
  logic                mark_q;
  logic [3:0]          level;
  logic signed [10:0]  limit;
  logic signed [10:0]  clipped;

  // score
  dbf_step_score u_score (
    .p1       (p1),
    .p0       (p0),
    .q0       (q0),
    .q1       (q1),
    .oa       (oa),
    .ob       (ob),
    .det_thr  (det_thr),
    .edge_thr (edge_thr),
    .score    (score),
    .reject   (reject)
  );

  // offset (q0 - p0) * 4 + (p1 - q1) + 4, taken modulo 2^14
  assign offset_sum = $signed({2'b00, q0, 2'b00} - {2'b00, p0, 2'b00} + {4'b0000, p1} - {4'b0000, q1} + 14'd4);

  always_ff @(posedge clk) begin
    score_q  <= score;
    reject_q <= reject;
    offset_q <= 11'(offset_sum >>> 3);
    mark_q   <= mark;
  end

  // strength and clip
  assign level = reject_q ? 4'd0 : strength[{score_q, 2'b00} +: 4];
  assign limit = $signed({5'b00000, level, 2'b00});

  always_comb begin
    if (offset_q > limit)
      clipped = limit;
    else if (offset_q < -limit)
      clipped = -limit;
    else
      clipped = offset_q;
  end

  always_ff @(posedge clk) begin
    delta   <= mark_q ? clipped[6:0] : 7'sd0;
    changed <= mark_q && (clipped != 11'sd0);
  end

endmodule
