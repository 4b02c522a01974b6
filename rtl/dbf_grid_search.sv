// Grid search and lock for both axes
//
// A sequencer sends one operation a cycle down a three-stage pipeline: a pass
// over the histogram words for the largest bin (which sets the bin scale),
// then for each pitch a fold of every word into the bucket array followed by
// a scan of the array. Words whose bins would meet in one bucket row are sent
// twice, each time with part of the bins. Each peak is scored and goes through
// the harmonic rule. After the row axis both lock units take their results in
// the same cycle, unless the search was aborted.
module dbf_grid_search
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  settings_t    settings,
  input  logic         start,
  input  logic         abort,
  input  logic [11:0]  width,
  input  logic [11:0]  height,

  output logic         hist_rd_en,
  output logic         hist_rd_axis,
  output logic [8:0]   hist_rd_word,
  input  logic [127:0] hist_rd_data,

  output logic         busy,
  output logic         done,
  output logic         aborted,
  output logic [19:0]  search_cycles,
  output logic         col_locked,
  output logic         row_locked,
  output grid_t        col_lock,
  output grid_t        row_lock,
  output logic         lock_change
);

  typedef enum logic [2:0] {
    IDLE,
    MAX_PASS,
    FOLD,
    SCAN,
    AXIS_END,
    COMMIT
  } state_t;

  typedef enum logic [1:0] {
    OP_MAX,
    OP_FOLD,
    OP_SCAN
  } op_kind_t;

  typedef struct packed {
    op_kind_t   kind;
    logic       first;
    logic       last;
    logic [7:0] pitch;
    logic [7:0] base;
    logic [4:0] step;
    logic       split;
    logic       second_pass;
  } issue_t;

  typedef struct packed {
    op_kind_t   kind;
    logic       first;
    logic       last;
    logic [7:0] pitch;
    logic [7:0] base;
    logic [4:0] step;
    logic       first_enable;
    logic [3:0] first_count;
    logic [2:0] second_count;
    logic [2:0] second_shift;
    logic [2:0] second_column;
  } op_t;

  typedef struct packed {
    op_kind_t   kind;
    logic [7:0] pitch;
    logic [7:0] base;
    logic [4:0] step;
    logic       first_enable;
    logic [3:0] first_count;
    logic [2:0] second_count;
    logic [2:0] second_column;
  } array_op_t;

  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_RATIO,
    FINISH_RATIO_WAIT,
    FINISH_LOCKED,
    FINISH_LOCKED_WAIT,
    FINISH_STORE
  } finish_t;

  function automatic logic [7:0] clamp_pitch(input logic [7:0] value);
    if (value < 8'd48)
      return 8'd48;
    if (value > 8'd192)
      return 8'd192;
    return value;
  endfunction

  // Shift that leaves 12 significant bits
  function automatic logic [3:0] scale_for(input logic [23:12] level);
    logic [3:0] shift;
    shift = 4'd0;
    for (int bit_index = 12; bit_index < 24; bit_index++) begin
      if (level[bit_index])
        shift = 4'(bit_index - 11);
    end
    return shift;
  endfunction

  state_t      state;
  logic        axis;
  logic [7:0]  pitch;
  logic [11:0] first_bin;
  logic [8:0]  word;
  logic [7:0]  base;
  logic        second_pass;
  logic [4:0]  step;
  logic        flush;
  logic        commit;
  logic        eval_done;
  logic        engine_clk;

  assign busy   = (state != IDLE);
  assign flush  = (busy || start) && abort;
  assign commit = (state == COMMIT) && !abort;

  dbf_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (test_mode),
    .gclk        (engine_clk)
  );

  // The engine reads only the search fields of the settings
  logic unused_settings;

  assign unused_settings = ^{settings.deblock_en, settings.dering_en, settings.bypass, settings.search_en,
                             settings.width, settings.height, settings.det_thr, settings.edge_thr,
                             settings.strength_y, settings.strength_c, settings.sigma, settings.dr_edge_thr,
                             settings.search_frames, settings.man_col_en, settings.man_col_pitch,
                             settings.man_col_phase, settings.man_row_en, settings.man_row_pitch,
                             settings.man_row_phase};

  // Pitch range and margins. The settings hold still during a search, so a
  // copy taken in the start cycle keeps their decode out of the sequencer.
  logic [7:0] pitch_bottom;
  logic [7:0] pitch_top;
  logic [7:0] pitch_low;
  logic [7:0] pitch_high;
  logic [3:0] harmonic_margin;
  logic [3:0] hyst_margin;

  assign pitch_bottom = clamp_pitch(settings.search_min);
  assign pitch_top    = clamp_pitch(settings.search_max);

  always_ff @(posedge engine_clk) begin
    pitch_low       <= pitch_bottom;
    pitch_high      <= (pitch_top > pitch_bottom) ? pitch_top : pitch_bottom;
    harmonic_margin <= settings.harmonic_margin;
    hyst_margin     <= settings.hyst_margin;
  end

  // Word walk
  logic [11:0] length;
  logic [3:0]  bins_per_word;
  logic [12:0] next_bin;
  logic        last_word;
  logic [4:0]  last_step;

  assign length        = axis ? height : width;
  assign bins_per_word = axis ? 4'd5 : 4'd8;
  assign next_bin      = {1'b0, first_bin} + {9'd0, bins_per_word};
  assign last_word     = (next_bin >= {1'b0, length});
  assign last_step     = pitch[7:3] + {4'd0, (pitch[2:0] != 3'd0)};

  // Below pitch 64 a column word can put two bins into one bucket row, so
  // every such word goes twice: first and third lap, then the second lap.
  logic split;

  assign split = !axis && (pitch < 8'd64);

  logic [8:0] base_sum;
  logic [7:0] base_next;

  assign base_sum = {1'b0, base} + (axis ? 9'd40 : 9'd64);

  always_comb begin
    if (base_sum >= {pitch, 1'b0})
      base_next = 8'(base_sum - {pitch, 1'b0});
    else if (base_sum >= {1'b0, pitch})
      base_next = 8'(base_sum - {1'b0, pitch});
    else
      base_next = base_sum[7:0];
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state       <= IDLE;
      axis        <= 1'b0;
      pitch       <= 8'd0;
      first_bin   <= 12'd0;
      word        <= 9'd0;
      base        <= 8'd0;
      second_pass <= 1'b0;
      step        <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= MAX_PASS;
            axis      <= 1'b0;
            first_bin <= 12'd0;
            word      <= 9'd0;
          end
        end

        MAX_PASS: begin
          if (last_word) begin
            state       <= FOLD;
            pitch       <= pitch_low;
            first_bin   <= 12'd0;
            word        <= 9'd0;
            base        <= 8'd0;
            second_pass <= 1'b0;
          end else begin
            first_bin <= next_bin[11:0];
            word      <= word + 9'd1;
          end
        end

        FOLD: begin
          if (split && !second_pass) begin
            second_pass <= 1'b1;
          end else begin
            second_pass <= 1'b0;
            if (last_word) begin
              state <= SCAN;
              step  <= 5'd0;
            end else begin
              first_bin <= next_bin[11:0];
              word      <= word + 9'd1;
              base      <= base_next;
            end
          end
        end

        SCAN: begin
          if (step != last_step) begin
            step <= step + 5'd1;
          end else if (pitch == pitch_high) begin
            state <= AXIS_END;
          end else begin
            state     <= FOLD;
            pitch     <= pitch + 8'd1;
            first_bin <= 12'd0;
            word      <= 9'd0;
            base      <= 8'd0;
          end
        end

        AXIS_END: begin
          if (eval_done) begin
            if (!axis) begin
              state     <= MAX_PASS;
              axis      <= 1'b1;
              first_bin <= 12'd0;
              word      <= 9'd0;
            end else begin
              state <= COMMIT;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operation issue
  issue_t issue_op;
  logic   issue_valid;
  logic   reading;

  assign reading     = (state == MAX_PASS) || (state == FOLD);
  assign issue_valid = reading || (state == SCAN);

  always_comb begin
    issue_op.kind        = (state == MAX_PASS) ? OP_MAX : ((state == FOLD) ? OP_FOLD : OP_SCAN);
    issue_op.first       = (word == 9'd0);
    issue_op.last        = last_word;
    issue_op.pitch       = pitch;
    issue_op.base        = base;
    issue_op.step        = step;
    issue_op.split       = split;
    issue_op.second_pass = second_pass;
  end

  assign hist_rd_en   = reading && !abort;
  assign hist_rd_axis = axis;
  assign hist_rd_word = word;

  // Operation pipeline: stage 1 places the word, stage 2 meets the read
  // data, stage 3 the buckets
  issue_t    op_s1;
  op_t       op_s2;
  array_op_t op_s3;
  logic      valid_s1;
  logic      valid_s2;
  logic      valid_s3;

  // Bins of a word land on base, base+8, ... modulo the pitch. The counts
  // below split them into the first, second and third lap. The second path
  // carries the second lap, or the third lap in the first pass of a split
  // word (a word with a third lap is always split).
  logic [5:0] first_reach;
  logic [6:0] second_reach;
  logic [3:0] bins_in_word;
  logic [3:0] seg_first;
  logic [3:0] seg_upto_second;
  logic [2:0] seg_second;
  logic [2:0] seg_third;
  logic [2:0] column_first;
  logic [2:0] column_second;
  logic [2:0] column_third;
  op_t        placed;

  assign bins_in_word    = axis ? 4'd5 : 4'd8;
  assign first_reach     = 6'(({1'b0, op_s1.pitch} - {1'b0, op_s1.base} + 9'd7) >> 3);
  assign second_reach    = 7'(({1'b0, op_s1.pitch, 1'b0} - {2'b00, op_s1.base} + 10'd7) >> 3);
  assign seg_first       = (first_reach >= {2'b00, bins_in_word}) ? bins_in_word : first_reach[3:0];
  assign seg_upto_second = (second_reach >= {3'b000, bins_in_word}) ? bins_in_word : second_reach[3:0];
  assign seg_second      = 3'(seg_upto_second - seg_first);
  assign seg_third       = 3'(bins_in_word - seg_upto_second);
  assign column_first    = op_s1.base[2:0];
  assign column_second   = column_first - op_s1.pitch[2:0];
  assign column_third    = column_second - op_s1.pitch[2:0];

  always_comb begin
    placed.kind          = op_s1.kind;
    placed.first         = op_s1.first;
    placed.last          = op_s1.last;
    placed.pitch         = op_s1.pitch;
    placed.base          = op_s1.base;
    placed.step          = op_s1.step;
    placed.first_enable  = !op_s1.second_pass;
    placed.first_count   = seg_first;
    placed.second_count  = seg_second;
    placed.second_shift  = seg_first[2:0];
    placed.second_column = column_second;
    if (op_s1.split && !op_s1.second_pass) begin
      placed.second_count  = seg_third;
      placed.second_shift  = seg_first[2:0] + seg_second;
      placed.second_column = column_third;
    end
  end

  // The first lap starts at row base/8 and the later lap ends below it
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(valid_s1 && (op_s1.kind == OP_FOLD) && placed.first_enable)
                   || ({2'b00, placed.second_count} <= op_s1.base[7:3]));

  always_ff @(posedge engine_clk) begin
    op_s1               <= issue_op;
    op_s2               <= placed;
    op_s3.kind          <= op_s2.kind;
    op_s3.pitch         <= op_s2.pitch;
    op_s3.base          <= op_s2.base;
    op_s3.step          <= op_s2.step;
    op_s3.first_enable  <= op_s2.first_enable;
    op_s3.first_count   <= op_s2.first_count;
    op_s3.second_count  <= op_s2.second_count;
    op_s3.second_column <= op_s2.second_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= issue_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  // Word lanes and bin scale
  logic [7:0][23:0] level;
  logic [23:0]      level_any;
  logic [23:12]     level_total;
  logic [23:12]     level_seen;
  logic [3:0]       scale;
  logic [7:0][11:0] scaled;
  logic [7:0][11:0] lane_first;
  logic [6:0][11:0] lane_second;

  for (genvar lane = 0; lane < 8; lane++) begin : g_level
    if (lane < 5) begin : g_row_bin
      assign level[lane] = axis ? hist_rd_data[24*lane +: 24] : {8'd0, hist_rd_data[16*lane +: 16]};
    end else begin : g_column_bin
      assign level[lane] = axis ? 24'd0 : {8'd0, hist_rd_data[16*lane +: 16]};
    end
  end

  always_comb begin
    level_any = 24'd0;
    for (int lane = 0; lane < 8; lane++) begin
      level_any = level_any | level[lane];
    end
  end

  // Only bits 12 and up decide the scale
  assign level_total = (op_s2.first ? 12'd0 : level_seen) | level_any[23:12];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      scaled[lane] = 12'(level[lane] >> scale);
    end
  end

  // Scale, and bins rotated so that lane k feeds bucket rows k, k+8 and k+16
  always_ff @(posedge engine_clk) begin
    level_seen <= level_total;
    if (valid_s2 && (op_s2.kind == OP_MAX) && op_s2.last)
      scale <= scale_for(level_total);
    for (int lane = 0; lane < 8; lane++) begin
      lane_first[lane] <= scaled[3'(lane) - op_s2.base[5:3]];
    end
    for (int lane = 0; lane < 7; lane++) begin
      lane_second[lane] <= scaled[3'(lane) + op_s2.second_shift];
    end
  end

  // Fold and scan
  logic [7:0][21:0] scan_row;
  logic             fold_valid;
  logic             scan_valid;

  assign fold_valid = valid_s3 && (op_s3.kind == OP_FOLD);
  assign scan_valid = valid_s3 && (op_s3.kind == OP_SCAN);

  dbf_fold_buckets u_buckets (
    .clk           (engine_clk),
    .test_mode     (test_mode),
    .clear_all     (start && !busy),
    .fold_valid    (fold_valid),
    .fold_base     (op_s3.base),
    .first_enable  (op_s3.first_enable),
    .first_count   (op_s3.first_count),
    .second_count  (op_s3.second_count),
    .second_column (op_s3.second_column),
    .lane_first    (lane_first),
    .lane_second   (lane_second),
    .scan_valid    (scan_valid),
    .scan_step     (op_s3.step),
    .pitch         (op_s3.pitch),
    .scan_row      (scan_row)
  );

  // Peak per pitch
  logic        axis_locked;
  logic [7:0]  axis_lock_pitch;
  logic [7:0]  axis_lock_phase;
  logic        peak_valid;
  logic [23:0] peak;
  logic [7:0]  peak_phase;
  logic [7:0]  peak_pitch;
  logic [23:0] total;
  logic        target_seen;
  logic [23:0] target_window;
  logic        axis_start;

  assign axis_locked     = axis ? row_locked : col_locked;
  assign axis_lock_pitch = axis ? row_lock.pitch : col_lock.pitch;
  assign axis_lock_phase = axis ? row_lock.phase : col_lock.phase;
  assign axis_start      = (state == MAX_PASS) && (word == 9'd0);

  dbf_peak_scan u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .data_clk      (engine_clk),
    .flush         (flush),
    .row_valid     (scan_valid),
    .row_step      (op_s3.step),
    .row_pitch     (op_s3.pitch),
    .row           (scan_row),
    .target_clear  (axis_start),
    .target_enable (axis_locked),
    .target_pitch  (axis_lock_pitch),
    .target_phase  (axis_lock_phase),
    .peak_valid    (peak_valid),
    .peak          (peak),
    .peak_phase    (peak_phase),
    .peak_pitch    (peak_pitch),
    .total         (total),
    .target_seen   (target_seen),
    .target_window (target_window)
  );

  // Scoring. One shift-add multiplier serves peak * pitch, total *
  // STRENGTH_RATIO and the locked window * locked pitch. Its eight steps fit
  // between two pitch results, which are at least nine cycles apart.
  finish_t     finish;
  logic        multiply_start;
  logic [23:0] start_wide;
  logic [7:0]  start_narrow;
  logic [23:0] multiplicand;
  logic [7:0]  multiplier;
  logic [31:0] product;
  logic [3:0]  multiply_steps;
  logic        multiply_done;
  logic        pitch_product;
  logic [7:0]  score_pitch;
  logic [7:0]  score_phase;
  logic        score_ready;
  logic        take;
  logic [7:0]  best_pitch;
  logic [7:0]  best_phase;
  logic [31:0] best_score;
  logic [32:0] best_margin;
  logic [3:0]  margin_shift;
  logic [32:0] margin_out;
  logic        strong_grid;
  logic [32:0] locked_margin;
  logic [1:0]  result_strong;
  logic [1:0]  result_beats;
  logic [1:0][7:0] result_pitch;
  logic [1:0][7:0] result_phase;

  always_comb begin
    multiply_start = peak_valid;
    start_wide     = peak;
    start_narrow   = peak_pitch;
    if (finish == FINISH_RATIO) begin
      multiply_start = 1'b1;
      start_wide     = total;
      start_narrow   = settings.strength_ratio;
    end else if (finish == FINISH_LOCKED) begin
      multiply_start = 1'b1;
      start_wide     = target_window;
      start_narrow   = axis_lock_pitch;
    end
  end

  assign multiply_done = (multiply_steps == 4'd1);

  always_ff @(posedge engine_clk) begin
    if (multiply_start) begin
      multiplicand <= start_wide;
      multiplier   <= start_narrow;
      product      <= 32'd0;
    end else if (multiply_steps > 4'd1) begin
      product    <= {product[30:0], 1'b0} + (multiplier[7] ? {8'd0, multiplicand} : 32'd0);
      multiplier <= {multiplier[6:0], 1'b0};
    end
    if (peak_valid) begin
      score_pitch <= peak_pitch;
      score_phase <= peak_phase;
    end
  end

  assign score_ready  = multiply_done && pitch_product;
  assign take         = score_ready && ((score_pitch == pitch_low) || ({1'b0, product} > best_margin));
  assign margin_out   = {1'b0, product} + {1'b0, product >> margin_shift};

  // The margin adder always works on the product, with the shift amount
  // chosen a cycle ahead: HYST_MARGIN while the locked score is made.
  always_ff @(posedge engine_clk) begin
    margin_shift <= ((finish == FINISH_LOCKED) || (finish == FINISH_LOCKED_WAIT)) ? hyst_margin : harmonic_margin;
    if (take) begin
      best_pitch  <= score_pitch;
      best_phase  <= score_phase;
      best_score  <= product;
      best_margin <= margin_out;
    end
    if ((finish == FINISH_RATIO_WAIT) && multiply_done)
      strong_grid <= (total != 24'd0) && (best_score >= product);
    if ((finish == FINISH_LOCKED_WAIT) && multiply_done) begin
      locked_margin <= target_seen ? margin_out : 33'd0;
    end
    if (finish == FINISH_STORE) begin
      result_pitch[axis]    <= best_pitch;
      result_phase[axis]    <= best_phase;
      result_strong[axis]   <= strong_grid;
      result_beats[axis]    <= ({1'b0, best_score} > locked_margin);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      multiply_steps <= 4'd0;
      pitch_product  <= 1'b0;
      finish         <= FINISH_IDLE;
    end else begin
      if (multiply_start) begin
        multiply_steps <= 4'd9;
        pitch_product  <= (finish == FINISH_IDLE);
      end else if (multiply_steps != 4'd0) begin
        multiply_steps <= multiply_steps - 4'd1;
      end
      case (finish)
        FINISH_IDLE: begin
          if (score_ready && (score_pitch == pitch_high))
            finish <= FINISH_RATIO;
        end
        FINISH_RATIO: begin
          finish <= FINISH_RATIO_WAIT;
        end
        FINISH_RATIO_WAIT: begin
          if (multiply_done)
            finish <= FINISH_LOCKED;
        end
        FINISH_LOCKED: begin
          finish <= FINISH_LOCKED_WAIT;
        end
        FINISH_LOCKED_WAIT: begin
          if (multiply_done)
            finish <= FINISH_STORE;
        end
        default: begin
          finish <= FINISH_IDLE;
        end
      endcase
    end
  end

  assign eval_done = (finish == FINISH_STORE);

  // Pitch results are at least nine cycles apart, so the multiplier is free
  assert property (@(posedge clk) disable iff (!rst_n) !peak_valid || (multiply_steps <= 4'd1));

  // Lock units
  logic col_changed;
  logic row_changed;

  dbf_grid_lock u_col_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .lock_count   (settings.lock_count),
    .unlock_count (settings.unlock_count),
    .update       (commit),
    .strong_grid  (result_strong[0]),
    .pitch        (result_pitch[0]),
    .phase        (result_phase[0]),
    .beats_locked (result_beats[0]),
    .locked       (col_locked),
    .grid         (col_lock),
    .changed      (col_changed)
  );

  dbf_grid_lock u_row_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .lock_count   (settings.lock_count),
    .unlock_count (settings.unlock_count),
    .update       (commit),
    .strong_grid  (result_strong[1]),
    .pitch        (result_pitch[1]),
    .phase        (result_phase[1]),
    .beats_locked (result_beats[1]),
    .locked       (row_locked),
    .grid         (row_lock),
    .changed      (row_changed)
  );

  assign lock_change = col_changed || row_changed;

  // Status
  logic [19:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done          <= 1'b0;
      aborted       <= 1'b0;
      cycle_count   <= 20'd0;
      search_cycles <= 20'd0;
    end else begin
      done    <= commit;
      aborted <= flush;
      if (start && !busy)
        cycle_count <= 20'd1;
      else if (busy)
        cycle_count <= cycle_count + 20'd1;
      if (commit)
        search_cycles <= cycle_count + 20'd1;
    end
  end

endmodule
