// Step score of one boundary, shared by the detector and the deblocker.
// The step across the boundary counts when it stands out against the activity on both sides;
// the edge guard rejects real edges and steps whose gradient is not aligned with the axis,
// binning the orientation by comparing the two gradients instead of taking an angle.
module dbf_step_score (
  input  logic [9:0] p1,
  input  logic [9:0] p0,
  input  logic [9:0] q0,
  input  logic [9:0] q1,
  input  logic [9:0] oa,
  input  logic [9:0] ob,
  input  logic [9:0] det_thr,
  input  logic [9:0] edge_thr,
  output logic [3:0] score,
  output logic       reject
);

  logic [9:0]  step;
  logic [9:0]  act_p;
  logic [9:0]  act_q;
  logic [9:0]  act;
  logic [9:0]  orth;
  logic signed [12:0] diff;
  logic [12:0] level;

  // absolute differences
  assign step  = (q0 >= p0) ? q0 - p0 : p0 - q0;
  assign act_p = (p1 >= p0) ? p1 - p0 : p0 - p1;
  assign act_q = (q1 >= q0) ? q1 - q0 : q0 - q1;
  assign act   = (act_p >= act_q) ? act_p : act_q;
  assign orth  = (oa >= ob) ? oa - ob : ob - oa;

  // edge guard
  assign reject = (step >= edge_thr) || ({orth, 1'b0} > {1'b0, step});

  // margin over activity and threshold
  assign diff  = $signed({3'b000, step}) - $signed({2'b00, act, 1'b0}) - $signed({3'b000, det_thr});
  assign level = diff[12:0] + 13'd3;

  always_comb begin
    if (reject || diff <= 0)
      score = 4'd0;
    else if (level[12:2] > 11'd15)
      score = 4'd15;
    else
      score = level[5:2];
  end

endmodule
