// Grid side of the filter: detector, histograms, search engine and grid-phase generators.
// A frame is accumulated when search is enabled for it and the histograms are waiting for
// data at its frame_load. After the set number of frames the search is started once the last
// word is written, with the search settings held from the last accumulated frame. After it
// ends (or is aborted by the next frame) both histograms are cleared by a sweep. The grid of
// each frame is latched from the manual settings or the lock.
module dbf_grid (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  dbf_pkg::settings_t    settings,
  input  logic                  frame_load,
  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic                  win_last,
  input  logic                  win_sol,
  input  logic                  win_eol,
  input  logic [10:0]           win_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           win_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0][5:0][9:0]  win_luma,
  output logic [3:0]            col_mark,
  output logic [1:0]            row_mark,
  output logic                  col_locked,
  output logic                  row_locked,
  output dbf_pkg::grid_t        col_grid,
  output dbf_pkg::grid_t        row_grid,
  output logic                  search_busy,
  output logic [19:0]           search_cycles,
  output logic                  search_done,
  output logic                  search_abort,
  output logic                  lock_change
);

  typedef enum logic [2:0] {
    CLEAR,
    WAIT,
    DECIDE,
    ACCUM,
    SEARCH
  } state_t;

  state_t          state;
  logic [7:0]      sweep_addr;
  logic [3:0]      frame_count;
  logic [3:0]      frame_target;
  logic            col_seen;
  logic            row_seen;
  logic            col_flushed;
  logic            row_flushed;
  logic            frame_written;
  logic            start;
  logic            abort;
  logic            load_q;
  logic            busy;
  logic            done;
  logic            aborted;
  logic            next_loaded;
  logic            early_abort;
  logic            read_mode;

  logic            score_valid;
  logic            score_first;
  logic            score_last;
  logic            score_sol;
  logic            score_eol;
  logic [10:0]     score_x;
  logic [1:0][3:0] col_score;
  logic [1:0][3:0] row_score;

  logic            hist_rd_en;
  logic            hist_rd_axis;
  logic [8:0]      hist_rd_word;
  logic [127:0]    hist_rd_data;
  logic [127:0]    col_rd_data;
  logic [127:0]    row_rd_data;

  // The engine's locked flags stand for the enable bits of its grids.
  /* verilator lint_off UNUSEDSIGNAL */
  dbf_pkg::grid_t  col_lock;
  dbf_pkg::grid_t  row_lock;
  /* verilator lint_on UNUSEDSIGNAL */
  dbf_pkg::grid_t  col_frame_grid;
  dbf_pkg::grid_t  row_frame_grid;
  logic            col_manual_ok;
  logic            row_manual_ok;

  typedef struct packed {
    logic [11:0] width;
    logic [11:0] height;
    logic [3:0]  search_frames;
    logic [7:0]  search_min;
    logic [7:0]  search_max;
    logic [3:0]  harmonic_margin;
    logic [3:0]  hyst_margin;
    logic [7:0]  strength_ratio;
    logic [3:0]  lock_count;
    logic [3:0]  unlock_count;
  } search_fields_t;

  search_fields_t      held;
  dbf_pkg::settings_t  search_settings;

  // Search settings of the last accumulated frame. The copy follows the settings up to DECIDE,
  // where the frame's own settings are visible, and holds through ACCUM and SEARCH, because
  // the next frame can load its settings before this frame's last score is written.
  always_ff @(posedge clk)
    if (state != ACCUM && state != SEARCH)
      held <= '{width:           settings.width,
                height:          settings.height,
                search_frames:   settings.search_frames,
                search_min:      settings.search_min,
                search_max:      settings.search_max,
                harmonic_margin: settings.harmonic_margin,
                hyst_margin:     settings.hyst_margin,
                strength_ratio:  settings.strength_ratio,
                lock_count:      settings.lock_count,
                unlock_count:    settings.unlock_count};

  always_comb begin
    search_settings                 = settings;
    search_settings.width           = held.width;
    search_settings.height          = held.height;
    search_settings.search_frames   = held.search_frames;
    search_settings.search_min      = held.search_min;
    search_settings.search_max      = held.search_max;
    search_settings.harmonic_margin = held.harmonic_margin;
    search_settings.hyst_margin     = held.hyst_margin;
    search_settings.strength_ratio  = held.strength_ratio;
    search_settings.lock_count      = held.lock_count;
    search_settings.unlock_count    = held.unlock_count;
  end

  // The engine reads the same settings from the cycle before start to its end.
  // Simulation checks: the formal front end takes no implication
`ifndef SYNTHESIS
  a_search_settings_held : assert property (@(posedge clk) disable iff (!rst_n)
    (start || busy) |-> $stable({search_settings.width, search_settings.height,
                                 search_settings.search_min, search_settings.search_max,
                                 search_settings.harmonic_margin, search_settings.hyst_margin,
                                 search_settings.strength_ratio, search_settings.lock_count,
                                 search_settings.unlock_count}));
`endif

  // histogram control
  assign frame_target  = (held.search_frames == 4'd0) ? 4'd1 : held.search_frames;
  assign frame_written = (col_seen || col_flushed) && (row_seen || row_flushed);
  assign read_mode     = state == SEARCH;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state       <= CLEAR;
      sweep_addr  <= 8'd0;
      frame_count <= 4'd0;
      col_seen    <= 1'b0;
      row_seen    <= 1'b0;
      start       <= 1'b0;
      next_loaded <= 1'b0;
      early_abort <= 1'b0;
    end else begin
      start       <= 1'b0;
      early_abort <= 1'b0;
      case (state)
        CLEAR: begin
          sweep_addr <= sweep_addr + 8'd1;
          if (sweep_addr == 8'hff)
            state <= WAIT;
        end
        WAIT: begin
          if (frame_load)
            state <= DECIDE;
        end
        DECIDE: begin
          state <= settings.search_en ? ACCUM : WAIT;
        end
        ACCUM: begin
          col_seen    <= col_seen || col_flushed;
          row_seen    <= row_seen || row_flushed;
          next_loaded <= next_loaded || frame_load;
          if (frame_written) begin
            col_seen    <= 1'b0;
            row_seen    <= 1'b0;
            next_loaded <= 1'b0;
            if (frame_count + 4'd1 >= frame_target) begin
              frame_count <= 4'd0;
              // A next frame that came before the search could start aborts it at once
              if (next_loaded || frame_load) begin
                early_abort <= 1'b1;
                sweep_addr  <= 8'd0;
                state       <= CLEAR;
              end else begin
                start <= 1'b1;
                state <= SEARCH;
              end
            end else begin
              // A next frame already loaded joins the batch, since the histograms are idle for it
              frame_count <= frame_count + 4'd1;
              state       <= (next_loaded || frame_load) ? DECIDE : WAIT;
            end
          end
        end
        SEARCH: begin
          if (done || aborted) begin
            sweep_addr <= 8'd0;
            state      <= CLEAR;
          end
        end
        default: state <= CLEAR;
      endcase
    end

  // The abort goes out in the frame_load cycle itself, so a search never sees the next
  // frame's settings. A search that ends in that cycle is left to finish.
  assign abort = frame_load && state == SEARCH && !done;

  // Every in_sof that meets a running search aborts it, in its start cycle too, and none
  // taken after a searched frame's last pair lets its search start
`ifndef SYNTHESIS
  a_abort_taken : assert property (@(posedge clk) disable iff (!rst_n) abort |=> aborted);
  a_no_late_start : assert property (@(posedge clk) disable iff (!rst_n)
    (state == ACCUM && (next_loaded || frame_load)) |=> !start);
`endif

  // An accumulated frame enters the detector whole, from its first window to its last
`ifndef SYNTHESIS
  logic accum_open;

  always_ff @(posedge clk)
    if (!rst_n)
      accum_open <= 1'b0;
    else if (win_valid && state == ACCUM)
      accum_open <= !win_last;

  a_accum_whole_frame : assert property (@(posedge clk) disable iff (!rst_n)
    (win_valid && state == ACCUM) |-> (win_first || accum_open));
  a_accum_not_left_open : assert property (@(posedge clk) disable iff (!rst_n)
    accum_open |-> state == ACCUM);
`endif

  // detector and histograms
  dbf_detector u_detector (
    .clk         (clk),
    .rst_n       (rst_n),
    .det_thr     (settings.det_thr),
    .edge_thr    (settings.edge_thr),
    .win_valid   (win_valid && state == ACCUM),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_sol     (win_sol),
    .win_eol     (win_eol),
    .win_x       (win_x),
    .win_luma    (win_luma),
    .score_valid (score_valid),
    .score_first (score_first),
    .score_last  (score_last),
    .score_sol   (score_sol),
    .score_eol   (score_eol),
    .score_x     (score_x),
    .col_score   (col_score),
    .row_score   (row_score)
  );

  dbf_col_hist u_col_hist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .width       (held.width),
    .sweep       (state == CLEAR),
    .sweep_addr  (sweep_addr),
    .score_valid (score_valid),
    .score_last  (score_last),
    .score_eol   (score_eol),
    .score_x     (score_x),
    .col_score   (col_score),
    .rd_en       (hist_rd_en && read_mode && !hist_rd_axis),
    .rd_word     (hist_rd_word),
    .rd_data     (col_rd_data),
    .flushed     (col_flushed)
  );

  dbf_row_hist u_row_hist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .height      (held.height),
    .sweep       (state == CLEAR),
    .sweep_addr  (sweep_addr),
    .score_valid (score_valid),
    .score_first (score_first),
    .score_last  (score_last),
    .score_sol   (score_sol),
    .score_eol   (score_eol),
    .row_score   (row_score),
    .rd_en       (hist_rd_en && read_mode && hist_rd_axis),
    .rd_word     (hist_rd_word),
    .rd_data     (row_rd_data),
    .flushed     (row_flushed)
  );

  assign hist_rd_data = col_rd_data | row_rd_data;

  // search engine and lock
  dbf_grid_search u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .settings      (search_settings),
    .start         (start),
    .abort         (abort),
    .width         (search_settings.width),
    .height        (search_settings.height),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_axis  (hist_rd_axis),
    .hist_rd_word  (hist_rd_word),
    .hist_rd_data  (hist_rd_data),
    .busy          (busy),
    .done          (done),
    .aborted       (aborted),
    .search_cycles (search_cycles),
    .col_locked    (col_locked),
    .row_locked    (row_locked),
    .col_lock      (col_lock),
    .row_lock      (row_lock),
    .lock_change   (lock_change)
  );

  assign search_busy  = busy;
  assign search_done  = done;
  assign search_abort = aborted || early_abort;

  assign col_grid = col_locked ? '{enable: 1'b1, pitch: col_lock.pitch, phase: col_lock.phase} : '0;
  assign row_grid = row_locked ? '{enable: 1'b1, pitch: row_lock.pitch, phase: row_lock.phase} : '0;

  // grid of the frame, taken when the new settings become visible
  always_ff @(posedge clk)
    if (!rst_n)
      load_q <= 1'b0;
    else
      load_q <= frame_load;

  assign col_manual_ok = settings.man_col_pitch >= 8'd48 && settings.man_col_pitch <= 8'd192
                         && settings.man_col_phase < settings.man_col_pitch;
  assign row_manual_ok = settings.man_row_pitch >= 8'd48 && settings.man_row_pitch <= 8'd192
                         && settings.man_row_phase < settings.man_row_pitch;

  always_comb begin
    col_frame_grid = '0;
    if (settings.man_col_en) begin
      if (col_manual_ok)
        col_frame_grid = '{enable: 1'b1, pitch: settings.man_col_pitch, phase: settings.man_col_phase};
    end else if (col_locked) begin
      col_frame_grid = '{enable: 1'b1, pitch: col_lock.pitch, phase: col_lock.phase};
    end
  end

  always_comb begin
    row_frame_grid = '0;
    if (settings.man_row_en) begin
      if (row_manual_ok)
        row_frame_grid = '{enable: 1'b1, pitch: settings.man_row_pitch, phase: settings.man_row_phase};
    end else if (row_locked) begin
      row_frame_grid = '{enable: 1'b1, pitch: row_lock.pitch, phase: row_lock.phase};
    end
  end

  // grid-phase generators
  dbf_grid_phase #(
    .STEP  (16),
    .MARKS (4)
  ) u_col_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load_q),
    .grid    (col_frame_grid),
    .restart (win_valid && win_eol),
    .advance (win_valid && !win_eol),
    .mark    (col_mark)
  );

  dbf_grid_phase #(
    .STEP  (8),
    .MARKS (2)
  ) u_row_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load_q),
    .grid    (row_frame_grid),
    .restart (1'b0),
    .advance (win_valid && win_eol),
    .mark    (row_mark)
  );

endmodule
