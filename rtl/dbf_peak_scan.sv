// Window peak of one pitch, eight phases a cycle
//
// Each scan step brings one row of eight buckets. With P the running prefix
// sum inside a row, the window starting at lane i of the previous row is that
// row's sum plus P_cur[i] - P_prev[i], so we take the largest difference and
// add the row sum once. Ties keep the lower lane and the earlier row, which
// gives the smallest phase. The same pipeline sums the bucket total and picks
// out the window at the locked phase.
module dbf_peak_scan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             data_clk,
  input  logic             flush,

  input  logic             row_valid,
  input  logic [4:0]       row_step,
  input  logic [7:0]       row_pitch,
  input  logic [7:0][21:0] row,

  input  logic             target_clear,
  input  logic             target_enable,
  input  logic [7:0]       target_pitch,
  input  logic [7:0]       target_phase,

  output logic             peak_valid,
  output logic [23:0]      peak,
  output logic [7:0]       peak_phase,
  output logic [7:0]       peak_pitch,
  output logic [23:0]      total,
  output logic             target_seen,
  output logic [23:0]      target_window
);

  typedef struct packed {
    logic               valid;
    logic [2:0]         index;
    logic signed [24:0] value;
  } candidate_t;

  function automatic candidate_t better(input candidate_t left, input candidate_t right);
    if (right.valid && (!left.valid || (right.value > left.value)))
      return right;
    return left;
  endfunction

  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;

  // Row capture
  logic [7:0][21:0] element;
  logic [4:0]       step_s1;
  logic [7:0]       pitch_s1;

  always_ff @(posedge data_clk) begin
    element  <= row;
    step_s1  <= row_step;
    pitch_s1 <= row_pitch;
  end

  // Prefix sums, first two levels. Every partial sum lies inside one window,
  // so 24 bits hold it; the first terms are narrower.
  logic [22:0] pair01;
  logic [22:0] pair23;
  logic [22:0] pair45;
  logic [22:0] pair67;
  logic [21:0] prefix_1;
  logic [22:0] prefix_2;
  logic [23:0] prefix_3;
  logic [23:0] prefix_4;
  logic [21:0] upper_1;
  logic [22:0] upper_2;
  logic [23:0] upper_3;
  logic [23:0] upper_4;
  logic [4:0]  step_s2;
  logic [7:0]  pitch_s2;

  assign pair01 = {1'b0, element[0]} + {1'b0, element[1]};
  assign pair23 = {1'b0, element[2]} + {1'b0, element[3]};
  assign pair45 = {1'b0, element[4]} + {1'b0, element[5]};
  assign pair67 = {1'b0, element[6]} + {1'b0, element[7]};

  always_ff @(posedge data_clk) begin
    prefix_1 <= element[0];
    prefix_2 <= pair01;
    prefix_3 <= {1'b0, pair01} + {2'b00, element[2]};
    prefix_4 <= {1'b0, pair01} + {1'b0, pair23};
    upper_1  <= element[4];
    upper_2  <= pair45;
    upper_3  <= {1'b0, pair45} + {2'b00, element[6]};
    upper_4  <= {1'b0, pair45} + {1'b0, pair67};
    step_s2  <= step_s1;
    pitch_s2 <= pitch_s1;
  end

  // Last prefix level, gains against the previous row, bucket total
  logic [8:0][23:0]        prefix;
  logic [21:0]             previous_1;
  logic [22:0]             previous_2;
  logic [8:3][23:0]        previous;
  logic signed [22:0]      gain_1;
  logic signed [23:0]      gain_2;
  logic [7:3][24:0]        gain;
  logic [23:0]             row_base;
  logic [23:0]             contribution;
  logic [4:0]              full_rows;
  logic [2:0]              partial;
  logic [4:0]              window_row_s3;
  logic [7:1]              lane_valid_s3;
  logic                    last_s3;
  logic [7:0]              pitch_s3;

  assign full_rows = pitch_s2[7:3];
  assign partial   = pitch_s2[2:0];

  assign prefix[0] = 24'd0;
  assign prefix[1] = {2'b00, prefix_1};
  assign prefix[2] = {1'b0, prefix_2};
  assign prefix[3] = prefix_3;
  assign prefix[4] = prefix_4;
  assign prefix[5] = prefix_4 + {2'b00, upper_1};
  assign prefix[6] = prefix_4 + {1'b0, upper_2};
  assign prefix[7] = prefix_4 + upper_3;
  assign prefix[8] = prefix_4 + upper_4;

  // The bucket total counts the real rows once: whole rows before pitch/8,
  // then the lanes of the last row below pitch mod 8.
  always_comb begin
    contribution = 24'd0;
    if (step_s2 < full_rows)
      contribution = prefix[8];
    else if (step_s2 == full_rows)
      contribution = prefix[partial];
  end

  always_ff @(posedge data_clk) begin
    previous_1 <= prefix_1;
    previous_2 <= prefix_2;
    for (int i = 3; i <= 8; i++) begin
      previous[i] <= prefix[i];
    end
    gain_1 <= $signed({1'b0, prefix_1}) - $signed({1'b0, previous_1});
    gain_2 <= $signed({1'b0, prefix_2}) - $signed({1'b0, previous_2});
    for (int i = 3; i <= 7; i++) begin
      gain[i] <= {1'b0, prefix[i]} - {1'b0, previous[i]};
    end
    row_base      <= previous[8];
    total         <= ((step_s2 == 5'd0) ? 24'd0 : total) + contribution;
    window_row_s3 <= step_s2 - 5'd1;
    last_s3       <= (step_s2 == full_rows + {4'd0, (partial != 3'd0)});
    pitch_s3      <= pitch_s2;
    for (int i = 1; i < 8; i++) begin
      lane_valid_s3[i] <= (step_s2 <= full_rows) || (3'(i) < partial);
    end
  end

  // Maximum gain, first two levels. Lane 0 (gain 0) is always valid, so the
  // lower half never goes below zero and needs no sign or valid bit.
  candidate_t [7:0] lane_candidate;
  candidate_t       low_best;
  candidate_t       high_best;
  logic [23:0]      low_value_s4;
  logic [1:0]       low_index_s4;
  logic             high_valid_s4;
  logic [24:0]      high_value_s4;
  logic [1:0]       high_index_s4;
  logic [23:0]      row_base_s4;
  logic [4:0]       window_row_s4;
  logic             last_s4;
  logic [7:0]       pitch_s4;
  logic             unused_half;

  always_comb begin
    lane_candidate[0].valid = 1'b1;
    lane_candidate[0].index = 3'd0;
    lane_candidate[0].value = 25'sd0;
    lane_candidate[1].value = 25'(gain_1);
    lane_candidate[2].value = 25'(gain_2);
    for (int i = 3; i < 8; i++) begin
      lane_candidate[i].value = gain[i];
    end
    for (int i = 1; i < 8; i++) begin
      lane_candidate[i].valid = lane_valid_s3[i];
      lane_candidate[i].index = 3'(i);
    end
  end

  assign low_best    = better(better(lane_candidate[0], lane_candidate[1]), better(lane_candidate[2], lane_candidate[3]));
  assign high_best   = better(better(lane_candidate[4], lane_candidate[5]), better(lane_candidate[6], lane_candidate[7]));
  assign unused_half = ^{low_best.valid, low_best.index[2], low_best.value[24], high_best.index[2]};

  always_ff @(posedge data_clk) begin
    low_value_s4  <= low_best.value[23:0];
    low_index_s4  <= low_best.index[1:0];
    high_valid_s4 <= high_best.valid;
    high_value_s4 <= high_best.value;
    high_index_s4 <= high_best.index[1:0];
    row_base_s4   <= row_base;
    window_row_s4 <= window_row_s3;
    last_s4       <= last_s3;
    pitch_s4      <= pitch_s3;
  end

  // Window at the locked phase
  logic        target_hit;
  logic [23:0] target_gain;

  assign target_hit = valid_s3 && target_enable && (pitch_s3 == target_pitch) && (window_row_s3 == target_phase[7:3]);

  always_comb begin
    target_gain = 24'd0;
    for (int i = 1; i < 8; i++) begin
      if (target_phase[2:0] == 3'(i))
        target_gain = lane_candidate[i].value[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || target_clear)
      target_seen <= 1'b0;
    else if (target_hit)
      target_seen <= 1'b1;
  end

  always_ff @(posedge data_clk) begin
    if (target_hit)
      target_window <= row_base + target_gain;
  end

  // Best window of the row
  candidate_t  low_half;
  candidate_t  high_half;
  candidate_t  row_best;
  logic        unused_row_best;
  logic [23:0] window_s5;
  logic [7:0]  phase_s5;
  logic        first_s5;
  logic        last_s5;
  logic [7:0]  pitch_s5;

  assign low_half.valid  = 1'b1;
  assign low_half.index  = {1'b0, low_index_s4};
  assign low_half.value  = {1'b0, low_value_s4};
  assign high_half.valid = high_valid_s4;
  assign high_half.index = {1'b1, high_index_s4};
  assign high_half.value = high_value_s4;

  // The lower half is never negative, so neither is the best of the row
  assign row_best        = better(low_half, high_half);
  assign unused_row_best = ^{row_best.valid, row_best.value[24]};

  always_ff @(posedge data_clk) begin
    window_s5 <= row_base_s4 + row_best.value[23:0];
    phase_s5  <= {window_row_s4, row_best.index};
    first_s5  <= (window_row_s4 == 5'd0);
    last_s5   <= last_s4;
    pitch_s5  <= pitch_s4;
  end

  // Running peak over the rows of the pitch
  always_ff @(posedge data_clk) begin
    if (valid_s5 && (first_s5 || (window_s5 > peak))) begin
      peak       <= window_s5;
      peak_phase <= phase_s5;
    end
    if (valid_s5 && last_s5)
      peak_pitch <= pitch_s5;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_s1   <= 1'b0;
      valid_s2   <= 1'b0;
      valid_s3   <= 1'b0;
      valid_s4   <= 1'b0;
      valid_s5   <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      valid_s1   <= row_valid;
      valid_s2   <= valid_s1;
      valid_s3   <= valid_s2 && (step_s2 != 5'd0);
      valid_s4   <= valid_s3;
      valid_s5   <= valid_s4;
      peak_valid <= valid_s5 && last_s5;
    end
  end

endmodule
