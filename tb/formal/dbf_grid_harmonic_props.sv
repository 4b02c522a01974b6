// A smaller pitch that wins the search always has a best margin of at least the locked score
module dbf_grid_harmonic_props
  import dbf_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             busy,
  input logic             flush,
  input settings_t        settings,
  input logic [11:0]      width,
  input logic [11:0]      height,

  input logic [2:0]       state,
  input logic             axis,
  input logic [7:0]       pitch,
  input logic [4:0]       step,
  input logic [8:0]       word,
  input logic [11:0]      first_bin,
  input logic             second_pass,
  input logic             last_word,
  input logic [3:0]       bins_per_word,
  input logic [7:0]       pitch_low,
  input logic [7:0]       pitch_high,
  input logic [7:0]       pitch_bottom,
  input logic [7:0]       pitch_top,

  input logic             valid_s1,
  input logic [1:0]       kind_s1,
  input logic [7:0]       pitch_s1,
  input logic [4:0]       step_s1,
  input logic             valid_s2,
  input logic [1:0]       kind_s2,
  input logic [7:0]       pitch_s2,
  input logic [4:0]       step_s2,
  input logic             scan_valid,
  input logic [7:0]       pitch_s3,
  input logic [4:0]       step_s3,

  input logic             row_valid_s1,
  input logic [7:0]       row_pitch_s1,
  input logic [4:0]       row_step_s1,
  input logic             row_valid_s2,
  input logic [7:0]       row_pitch_s2,
  input logic [4:0]       row_step_s2,
  input logic             row_valid_s3,
  input logic [7:0]       row_pitch_s3,
  input logic [4:0]       row_window_s3,
  input logic             row_last_s3,
  input logic [23:0]      row_base,
  input logic [7:0][28:0] lane_candidate,
  input logic             row_valid_s4,
  input logic [7:0]       row_pitch_s4,
  input logic [4:0]       row_window_s4,
  input logic             row_last_s4,
  input logic             row_valid_s5,
  input logic [7:0]       row_pitch_s5,
  input logic [7:0]       row_phase_s5,
  input logic             row_first_s5,
  input logic             row_last_s5,
  input logic [23:0]      window_s5,

  input logic             peak_valid,
  input logic [23:0]      peak,
  input logic [7:0]       peak_phase,
  input logic [7:0]       peak_pitch,
  input logic             target_seen,
  input logic [23:0]      target_window,

  input logic [2:0]       finish,
  input logic             multiply_start,
  input logic [7:0]       start_narrow,
  input logic [3:0]       multiply_steps,
  input logic             pitch_product,
  input logic [23:0]      multiplicand,
  input logic [7:0]       multiplier,
  input logic [31:0]      product,
  input logic             score_ready,
  input logic [7:0]       score_pitch,
  input logic [7:0]       score_phase,
  input logic [7:0]       best_pitch,
  input logic [7:0]       best_phase,
  input logic [32:0]      best_margin,
  input logic [1:0][7:0]  result_pitch,
  input logic [1:0][7:0]  result_phase,

  input logic             axis_locked,
  input logic [7:0]       axis_lock_pitch,
  input logic [7:0]       axis_lock_phase,
  input logic             col_locked,
  input grid_t            col_lock,
  input logic             row_locked,
  input grid_t            row_lock
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] MAX_PASS = 3'd1;
  localparam logic [2:0] FOLD     = 3'd2;
  localparam logic [2:0] SCAN     = 3'd3;
  localparam logic [2:0] AXIS_END = 3'd4;
  localparam logic [2:0] COMMIT   = 3'd5;
  localparam logic [1:0] OP_SCAN  = 2'd2;

  localparam logic [2:0] FINISH_IDLE        = 3'd0;
  localparam logic [2:0] FINISH_RATIO_WAIT  = 3'd2;
  localparam logic [2:0] FINISH_LOCKED_WAIT = 3'd4;
  localparam logic [2:0] FINISH_STORE       = 3'd5;

  // Check groups, one for each .sby file
`ifndef HARMONIC_GROUP
  `define HARMONIC_GROUP 0
`endif
  localparam int ORDER   = 0;
  localparam int ROW     = 1;
  localparam int PRODUCT = 2;
  localparam int CHECKED = `HARMONIC_GROUP;

  // A check of another group goes into holds. failed_line names a failing check in the trace,
  // since the solver's report gives no line for an assertion made in a macro.
`define CHECK(group, condition) \
  begin \
    if ((group) == CHECKED) begin \
      assert (condition); \
      if (!(condition)) failed_line = 10'(`__LINE__); \
    end else begin \
      holds[group] &= (condition); \
    end \
  end

  function automatic logic [4:0] last_step_of(input logic [7:0] value);
    return value[7:3] + {4'd0, (value[2:0] != 3'd0)};
  endfunction

  // Largest partial product after count steps, (2^24 - 1) * (2^count - 1)
  function automatic logic [31:0] product_limit(input logic [3:0] count);
    logic [31:0] limit;
    limit = 32'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (4'(bit_index) < count)
        limit = {limit[30:0], 1'b0} + 32'hffffff;
    return limit;
  endfunction

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // The engine clock comes from the latch model of its gate, so engine registers hold while the
  // engine is idle, as in silicon.

  // Settings and frame size as search_settings.sby proves them at the top level: a frame_load
  // aborts a busy search in the cycle that loads new settings, and the core's copy clamps the size.
  logic      was_busy;
  settings_t last_settings;

  always_ff @(posedge clk) begin
    was_busy      <= busy;
    last_settings <= settings;
  end

  always_comb begin
    assume (width >= 12'd16 && width <= 12'(MAX_WIDTH));
    assume (height >= 12'd8 && height <= 12'(MAX_HEIGHT));
    assume (width == settings.width && height == settings.height);
    if (started && busy && was_busy)
      assume (settings == last_settings);
  end

  // Window of each lane at stage 3, the row base plus the lane's gain
  logic [7:0][25:0] lane_window;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_window[lane] = {2'b00, row_base}
                          + {lane_candidate[lane][24], lane_candidate[lane][24:0]};

  // Pitches in flight, youngest first: the sequencer, the three operation stages, the five peak
  // scan stages, the pitch result and the multiplier. Slot 10 is 19 - multiply_steps cycles past
  // its issue, the others as many cycles as their index. The step of a slot counts from the first
  // row of its pitch.
  logic [10:0]      slot_valid;
  logic [10:0]      slot_last;
  logic [10:0][7:0] slot_pitch;
  logic [10:0][4:0] slot_age;
  logic [8:0][4:0]  slot_step;
  logic             pitch_multiply;
  logic             live;

  assign pitch_multiply = pitch_product && (multiply_steps != 4'd0);
  assign live           = (state == FOLD) || (state == SCAN) || (state == AXIS_END);

  always_comb begin
    slot_valid = {pitch_multiply, peak_valid, row_valid_s5, row_valid_s4, row_valid_s3,
                  row_valid_s2, row_valid_s1, scan_valid, valid_s2 && (kind_s2 == OP_SCAN),
                  valid_s1 && (kind_s1 == OP_SCAN), (state == FOLD) || (state == SCAN)};
    slot_pitch = {score_pitch, peak_pitch, row_pitch_s5, row_pitch_s4, row_pitch_s3, row_pitch_s2,
                  row_pitch_s1, pitch_s3, pitch_s2, pitch_s1, pitch};
    slot_last  = {1'b1, 1'b1, row_last_s5, row_last_s4, row_last_s3,
                  row_step_s2 == last_step_of(row_pitch_s2),
                  row_step_s1 == last_step_of(row_pitch_s1),
                  step_s3 == last_step_of(pitch_s3), step_s2 == last_step_of(pitch_s2),
                  step_s1 == last_step_of(pitch_s1), 1'b0};
    slot_step  = {row_phase_s5[7:3] + 5'd1, row_window_s4 + 5'd1, row_window_s3 + 5'd1, row_step_s2,
                  row_step_s1, step_s3, step_s2, step_s1, step};
    for (int slot = 0; slot < 10; slot++)
      slot_age[slot] = 5'(slot);
    slot_age[10] = 5'd19 - {1'b0, multiply_steps};
  end

  // Last pitch scored in this axis pass, or one below the first
  logic [7:0] frontier;

  always_ff @(posedge clk)
    if (state == MAX_PASS && last_word)
      frontier <= pitch_low - 8'd1;
    else if (score_ready)
      frontier <= score_pitch;

  // Multiplier operand
  logic [7:0] narrow;

  always_ff @(posedge clk)
    if (multiply_start)
      narrow <= start_narrow;

  // Rows in the running peak: pitch, window row of the newest, and whether it was the last
  logic       peak_rows_valid;
  logic [7:0] peak_rows_pitch;
  logic [4:0] peak_rows_row;
  logic       peak_rows_last;

  always_ff @(posedge clk)
    if (!rst_n || flush) begin
      peak_rows_valid <= 1'b0;
    end else if (row_valid_s5) begin
      peak_rows_valid <= 1'b1;
      peak_rows_pitch <= row_pitch_s5;
      peak_rows_row   <= row_phase_s5[7:3];
      peak_rows_last  <= row_last_s5;
    end

  // The locked pitch L has been scored in this axis pass, cleared with target_seen
  logic lock_scored;

  always_ff @(posedge clk)
    if (!rst_n || (state == MAX_PASS && word == 9'd0))
      lock_scored <= 1'b0;
    else if (score_ready && axis_locked && score_pitch == axis_lock_pitch)
      lock_scored <= 1'b1;

  // The locked window times the multiplier bits so far, next to every multiply, and the partial
  // products of the multiply that scores L. We keep them as registers because the solver cannot
  // handle a product of two variables.
  logic [31:0]      lock_shadow;
  logic [8:1][31:0] lock_trace;
  logic [3:0]       multiply_count;

  function automatic logic [31:0] trace_at(input logic [3:0] count);
    return (count == 4'd0) ? 32'd0 : lock_trace[count];
  endfunction

  assign multiply_count = 4'd9 - multiply_steps;

  always_ff @(posedge clk) begin
    if (multiply_start)
      lock_shadow <= 32'd0;
    else if (multiply_steps > 4'd1)
      lock_shadow <= {lock_shadow[30:0], 1'b0} + (multiplier[7] ? {8'd0, target_window} : 32'd0);
    if (pitch_multiply && axis_locked && score_pitch == axis_lock_pitch && multiply_steps > 4'd1)
      lock_trace[multiply_count + 4'd1] <= {trace_at(multiply_count)[30:0], 1'b0}
                                           + (multiplier[7] ? {8'd0, target_window} : 32'd0);
  end

  // Where the row of the locked phase is, between its target hit and the score of L
  logic [4:0] lock_row;
  logic       lock_row_s4;
  logic       lock_row_s5;
  logic       lock_in_peak;
  logic       lock_in_multiply;
  logic       lock_in_flight;

  assign lock_row         = axis_lock_phase[7:3];
  assign lock_row_s4      = row_valid_s4 && row_pitch_s4 == axis_lock_pitch
                            && row_window_s4 == lock_row;
  assign lock_row_s5      = row_valid_s5 && row_pitch_s5 == axis_lock_pitch
                            && row_phase_s5[7:3] == lock_row && target_window <= window_s5;
  assign lock_in_peak     = peak_rows_valid && peak_rows_pitch == axis_lock_pitch
                            && peak_rows_row >= lock_row && target_window <= peak
                            && (!peak_rows_last || peak_valid);
  assign lock_in_multiply = pitch_multiply && score_pitch == axis_lock_pitch
                            && narrow == axis_lock_pitch && target_window <= multiplicand
                            && lock_shadow <= product && trace_at(multiply_count) == lock_shadow;

  always_comb begin
    lock_in_flight = 1'b0;
    for (int slot = 0; slot < 11; slot++)
      lock_in_flight |= slot_valid[slot] && slot_pitch[slot] == axis_lock_pitch;
  end

  // The solver cannot take all checks in one query, so each run asserts one group and assumes the
  // others as they held a cycle before. That is the same induction step, split up.
  logic [2:0] holds;
  logic [2:0] held = 3'b111;

  (* keep *) logic [9:0] failed_line;

  always_ff @(posedge clk)
    held <= holds;

  always_comb
    for (int group = 0; group < 3; group++)
      if (group != CHECKED)
        assume (held[group]);

  always_comb begin
    holds       = 3'b111;
    failed_line = 10'd0;
    if (started) begin
      logic [7:0] previous;

      // Settings copies, taken again in every cycle after the start
      if (busy && !(state == MAX_PASS && !axis && word == 9'd0)) begin
        `CHECK(ORDER, was_busy)
        `CHECK(ORDER, pitch_low == pitch_bottom)
        `CHECK(ORDER, pitch_high == ((pitch_top > pitch_bottom) ? pitch_top : pitch_bottom))
      end

      // Sequencer
      if (state == FOLD || state == SCAN)
        `CHECK(ORDER, pitch >= pitch_low && pitch <= pitch_high)
      if (state != FOLD)
        `CHECK(ORDER, !second_pass)
      if (state == FOLD && second_pass)
        `CHECK(ORDER, !axis && pitch < 8'd64)
      if (state == MAX_PASS || state == FOLD)
        `CHECK(ORDER, first_bin == 12'(word) * 12'(bins_per_word))
      if (state == AXIS_END)
        `CHECK(ORDER, pitch == pitch_high)
      if (!live)
        `CHECK(ORDER, slot_valid == 11'd0 && finish == FINISH_IDLE)
      if (finish != FINISH_IDLE)
        `CHECK(ORDER, state == AXIS_END && frontier == pitch_high)
      if (live)
        `CHECK(ORDER, frontier >= pitch_low - 8'd1 && frontier <= pitch_high)

      // Each pitch in flight is one above the nearest older last row, or above the frontier
      previous = frontier;
      for (int slot = 10; slot >= 0; slot--)
        if (slot_valid[slot]) begin
          `CHECK(ORDER, slot_pitch[slot] == previous + 8'd1 && slot_pitch[slot] <= pitch_high)
          if (slot_last[slot])
            previous = slot_pitch[slot];
        end

      // Last rows leave the sequencer at least nine cycles apart
      for (int younger = 1; younger < 11; younger++)
        for (int older = younger + 1; older < 11; older++)
          if (slot_valid[younger] && slot_last[younger] && slot_valid[older] && slot_last[older])
            `CHECK(ORDER, slot_age[older] >= slot_age[younger] + 5'd9)
      for (int slot = 1; slot < 11; slot++)
        if (slot_valid[slot] && slot_last[slot]) begin
          if (state == SCAN)
            `CHECK(ORDER, slot_age[slot] >= {1'b0, step} + 5'd3)
          if (state == FOLD && (word != 9'd0 || second_pass))
            `CHECK(ORDER, slot_age[slot] >= 5'd2)
        end

      // Multiplier
      `CHECK(ORDER, multiply_steps <= 4'd9)
      if (finish == FINISH_IDLE)
        `CHECK(ORDER, multiply_steps == 4'd0 || pitch_product)
      else if (finish == FINISH_RATIO_WAIT || finish == FINISH_LOCKED_WAIT)
        `CHECK(ORDER, multiply_steps != 4'd0 && !pitch_product)
      else
        `CHECK(ORDER, multiply_steps == 4'd0)
      if (pitch_multiply)
        `CHECK(ORDER, narrow == score_pitch)
      if (multiply_steps != 4'd0) begin
        `CHECK(ORDER, multiplier == (narrow << multiply_count))
        `CHECK(ORDER, product <= product_limit(multiply_count))
      end

      // Rows of a pitch come one a cycle, and the step 0 row leaves at stage 3
      if (state == SCAN && step != 5'd0)
        `CHECK(ORDER, slot_valid[1] && slot_pitch[1] == pitch && slot_step[1] == step - 5'd1)
      if (state == SCAN && step == 5'd0)
        `CHECK(ORDER, !slot_valid[1])
      if (state == FOLD || state == AXIS_END)
        `CHECK(ORDER, !slot_valid[1] || slot_last[1])
      for (int slot = 1; slot < 8; slot++) begin
        if (slot_valid[slot]) begin
          if (slot_step[slot] > ((slot >= 5) ? 5'd1 : 5'd0))
            `CHECK(ORDER, slot_valid[slot + 1] && slot_pitch[slot + 1] == slot_pitch[slot]
                          && slot_step[slot + 1] == slot_step[slot] - 5'd1)
          else
            `CHECK(ORDER, !slot_valid[slot + 1])
        end
        if (slot_valid[slot + 1] && !slot_last[slot + 1])
          `CHECK(ORDER, slot_valid[slot] && slot_pitch[slot] == slot_pitch[slot + 1]
                        && slot_step[slot] == slot_step[slot + 1] + 5'd1)
      end
      for (int slot = 0; slot < 9; slot++)
        if (slot_valid[slot] && (slot > 0 || state == SCAN)) begin
          `CHECK(ORDER, slot_step[slot] <= last_step_of(slot_pitch[slot]))
          if (slot >= 6)
            `CHECK(ORDER, slot_last[slot] == (slot_step[slot] == last_step_of(slot_pitch[slot])))
        end
      if (row_valid_s5)
        `CHECK(ORDER, row_first_s5 == (row_phase_s5[7:3] == 5'd0))
      if (row_valid_s5 && !row_first_s5)
        `CHECK(ORDER, peak_rows_valid && row_pitch_s5 == peak_rows_pitch && !peak_rows_last
                      && row_phase_s5[7:3] == peak_rows_row + 5'd1)
      if (row_valid_s5 && row_first_s5)
        `CHECK(ORDER, !peak_rows_valid || peak_rows_last)
      if (peak_rows_valid && !peak_rows_last)
        `CHECK(ORDER, row_valid_s5 && row_pitch_s5 == peak_rows_pitch
                      && row_phase_s5[7:3] == peak_rows_row + 5'd1)
      if (peak_valid)
        `CHECK(ORDER, peak_rows_valid && peak_rows_last && peak_pitch == peak_rows_pitch)

      // The bucket registers are cut. A window of eight buckets holds each bucket column at most
      // twice, and the columns are 22, 19, 20, 19, 21, 19, 20 and 19 bits wide, so every window
      // stays below 2^24 and no sum of the peak scan wraps.
      for (int lane = 0; lane < 8; lane++)
        if (row_valid_s3 && lane_candidate[lane][28])
          `CHECK(ORDER, lane_window[lane] < 26'h1000000)

      // Phases stay below their pitch, up to the lock units
      if (row_valid_s5)
        `CHECK(ORDER, row_phase_s5 < row_pitch_s5)
      if (peak_rows_valid)
        `CHECK(ORDER, peak_phase < peak_rows_pitch)
      if (pitch_multiply)
        `CHECK(ORDER, score_phase < score_pitch)
      if (live && frontier >= pitch_low)
        `CHECK(ORDER, best_phase < best_pitch)
      if (state == COMMIT || (axis && state != IDLE))
        `CHECK(ORDER, result_phase[0] < result_pitch[0])
      if (state == COMMIT)
        `CHECK(ORDER, result_phase[1] < result_pitch[1])
      `CHECK(ORDER, !col_locked || col_lock.phase < col_lock.pitch)
      `CHECK(ORDER, !row_locked || row_lock.phase < row_lock.pitch)

      // Locked window against the best margin. L was scored in this axis pass with at least the
      // locked window times L, since the locked phase is one of the windows that the peak scan
      // takes the largest of. Only the first pitch is taken without beating the best margin, so
      // the margin never falls below that score.
      if (state == MAX_PASS && word != 9'd0)
        `CHECK(ORDER, !target_seen && !lock_scored)
      if (live && target_seen) begin
        `CHECK(ORDER, axis_locked)
        if (lock_scored)
          `CHECK(ORDER, {1'b0, trace_at(4'd8)} <= best_margin)
        else
          `CHECK(ROW, lock_in_flight
                      && (lock_row_s4 || lock_row_s5 || lock_in_peak || lock_in_multiply))
      end
      for (int count = 0; count < 8; count++)
        if (live && target_seen
            && (lock_scored || (lock_in_multiply && 4'(count) < multiply_count)))
          `CHECK(PRODUCT, trace_at(4'(count + 1)) == {trace_at(4'(count))[30:0], 1'b0}
                          + (axis_lock_pitch[7 - count] ? {8'd0, target_window} : 32'd0))
      if (live && lock_scored)
        `CHECK(ORDER, axis_locked && axis_lock_pitch >= pitch_low && frontier >= axis_lock_pitch)
      if (finish != FINISH_IDLE && target_seen)
        `CHECK(ORDER, lock_scored)

      // Locked score, and the best margin against it when the result is stored. The lock unit
      // takes a smaller pitch without a score test, which this inequality makes safe.
      if (finish == FINISH_LOCKED_WAIT) begin
        `CHECK(ORDER, multiplicand == target_window && narrow == axis_lock_pitch)
        if (target_seen)
          `CHECK(ORDER, product == trace_at(multiply_count))
      end
      if (finish == FINISH_LOCKED_WAIT && multiply_steps == 4'd1 && target_seen)
        `CHECK(ORDER, {1'b0, product} <= best_margin)
      if (finish == FINISH_STORE && axis_locked)
        `CHECK(ORDER, best_margin >= {1'b0, target_seen ? product : 32'd0})
    end
  end

endmodule

bind dbf_grid_search dbf_grid_harmonic_props u_props (
  .clk             (clk),
  .rst_n           (rst_n),
  .busy            (busy),
  .flush           (flush),
  .settings        (settings),
  .width           (width),
  .height          (height),
  .state           (state),
  .axis            (axis),
  .pitch           (pitch),
  .step            (step),
  .word            (word),
  .first_bin       (first_bin),
  .second_pass     (second_pass),
  .last_word       (last_word),
  .bins_per_word   (bins_per_word),
  .pitch_low       (pitch_low),
  .pitch_high      (pitch_high),
  .pitch_bottom    (pitch_bottom),
  .pitch_top       (pitch_top),
  .valid_s1        (valid_s1),
  .kind_s1         (op_s1.kind),
  .pitch_s1        (op_s1.pitch),
  .step_s1         (op_s1.step),
  .valid_s2        (valid_s2),
  .kind_s2         (op_s2.kind),
  .pitch_s2        (op_s2.pitch),
  .step_s2         (op_s2.step),
  .scan_valid      (scan_valid),
  .pitch_s3        (op_s3.pitch),
  .step_s3         (op_s3.step),
  .row_valid_s1    (u_peak.valid_s1),
  .row_pitch_s1    (u_peak.pitch_s1),
  .row_step_s1     (u_peak.step_s1),
  .row_valid_s2    (u_peak.valid_s2),
  .row_pitch_s2    (u_peak.pitch_s2),
  .row_step_s2     (u_peak.step_s2),
  .row_valid_s3    (u_peak.valid_s3),
  .row_pitch_s3    (u_peak.pitch_s3),
  .row_window_s3   (u_peak.window_row_s3),
  .row_last_s3     (u_peak.last_s3),
  .row_base        (u_peak.row_base),
  .lane_candidate  (u_peak.lane_candidate),
  .row_valid_s4    (u_peak.valid_s4),
  .row_pitch_s4    (u_peak.pitch_s4),
  .row_window_s4   (u_peak.window_row_s4),
  .row_last_s4     (u_peak.last_s4),
  .row_valid_s5    (u_peak.valid_s5),
  .row_pitch_s5    (u_peak.pitch_s5),
  .row_phase_s5    (u_peak.phase_s5),
  .row_first_s5    (u_peak.first_s5),
  .row_last_s5     (u_peak.last_s5),
  .window_s5       (u_peak.window_s5),
  .peak_valid      (peak_valid),
  .peak            (peak),
  .peak_phase      (peak_phase),
  .peak_pitch      (peak_pitch),
  .target_seen     (target_seen),
  .target_window   (target_window),
  .finish          (finish),
  .multiply_start  (multiply_start),
  .start_narrow    (start_narrow),
  .multiply_steps  (multiply_steps),
  .pitch_product   (pitch_product),
  .multiplicand    (multiplicand),
  .multiplier      (multiplier),
  .product         (product),
  .score_ready     (score_ready),
  .score_pitch     (score_pitch),
  .score_phase     (score_phase),
  .best_pitch      (best_pitch),
  .best_phase      (best_phase),
  .best_margin     (best_margin),
  .result_pitch    (result_pitch),
  .result_phase    (result_phase),
  .axis_locked     (axis_locked),
  .axis_lock_pitch (axis_lock_pitch),
  .axis_lock_phase (axis_lock_phase),
  .col_locked      (col_locked),
  .col_lock        (col_lock),
  .row_locked      (row_locked),
  .row_lock        (row_lock)
);
