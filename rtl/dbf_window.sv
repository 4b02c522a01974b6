// Window stage of the pixel path.
// Output row y is built while input row y+2 arrives: rows y-2..y+1 come from the line buffers
// through per-line pixel queues, and row y+2 straight from the input stage. The window shifts five
// pair columns per row, loads columns 0 to 2 at once when pair 2 arrives (pairs 0 and 1 wait in a
// prefetch) and ends each row with two self-timed edge steps. After the last input row we drain the
// remaining output rows from the line buffers, repeating the last row below the frame.
module dbf_window (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 frame_load,
  input  logic                 frame_start,
  input  logic [10:0]          geom_last_pair,
  input  logic [11:0]          geom_width,
  input  logic [11:0]          geom_height,
  input  logic [11:0]          geom_last_row,
  input  logic                 room,
  input  logic                 pair_valid,
  input  logic [39:0]          pair_data,
  input  logic [10:0]          pair_x,
  input  logic [11:0]          pair_row,
  input  logic                 pair_row_last,
  input  logic                 pair_prefetch,
  input  logic                 pair_load,
  input  logic                 pair_shift,
  input  logic                 frame_end,
  input  logic [11:0]          end_row,
  output logic                 win_valid,
  output logic                 win_first,
  output logic                 win_last,
  output logic                 win_sol,
  output logic                 win_eol,
  output logic [10:0]          win_x,
  output logic [11:0]          win_y,
  output logic [4:0][5:0][9:0] win_luma,
  output logic [4:0][4:0][9:0] win_cb,
  output logic [4:0][4:0][9:0] win_cr,
  output logic                 idle,
  output logic [1:0]           owed
);

  // Frame sequencing
  logic        busy;
  logic        ended;
  logic [11:0] frame_last;
  logic [11:0] pass;
  logic [10:0] drain_x;
  logic [10:0] drain_last_x;
  logic [10:0] edge_first_x;
  logic [1:0]  edge_count;
  logic        edge_live;
  logic [11:0] edge_row;

  // Line selection of the current pass
  logic [1:0]  select [4];
  logic [3:0]  active;
  logic        select_fresh;
  logic [12:0] slot_row [4];
  logic [11:0] clamped_row [4];
  logic [3:0]  active_next;

  // Line buffer side
  logic             write_en;
  logic [1:0]       write_line;
  logic [2:0]       write_macro;
  logic [7:0]       write_addr;
  logic [59:0]      write_data;
  logic [3:0]       tag_valid;
  logic [3:0][11:0] tag_row;
  logic [3:0][11:0] tag_pixels;
  logic [5:0][19:0] head [4];
  logic [3:0]       has_two;
  logic [3:0]       has_six;
  logic [3:0]       pop_two;
  logic [3:0]       pop_six;
  logic             ready_six;
  logic             ready_two;

  // Step decision
  logic        live;
  logic        live_prefetch;
  logic        live_load;
  logic        live_shift;
  logic        edge_step;
  logic        drain_ok;
  logic        drain_load;
  logic        drain_shift;
  logic        do_load;
  logic        do_shift;
  logic        column_last;
  logic        pass_done;
  logic        step;
  logic [10:0] step_x;
  logic [11:0] step_y;
  logic        step_first;
  logic        step_last;
  logic        step_eol;

  // Window columns, {Cr, Y1, Cb, Y0} per pair
  logic [39:0] prefetch [2];
  logic [39:0] column [5][5];
  logic [39:0] load_first [5];
  logic [39:0] load_second [5];
  logic [39:0] load_third [5];

  // The input stage decodes the step kind of rows 2 and later
  assign live_prefetch = pair_valid && pair_prefetch;
  assign live_load     = pair_valid && pair_load;
  assign live_shift    = pair_valid && pair_shift;
  assign live          = live_prefetch || live_load || live_shift;

  // Pass selection
  // For pass y, window row j reads row clamp(y-2+j, 0, last). The result is registered and used
  // from the pass's first step on, at least three cycles after the pass number changed.
  always_comb
    for (int j = 0; j < 4; j++) begin
      slot_row[j] = {1'b0, pass} + 13'(j) - 13'd2;
      if (slot_row[j][12])
        clamped_row[j] = 12'd0;
      else if (slot_row[j][11:0] > frame_last)
        clamped_row[j] = frame_last;
      else
        clamped_row[j] = slot_row[j][11:0];
    end

  always_comb begin
    active_next = 4'd0;
    for (int j = 0; j < 4; j++)
      active_next[clamped_row[j][1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      select[j] <= clamped_row[j][1:0];
    active <= active_next;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      select_fresh <= 1'b0;
    else
      select_fresh <= !(frame_load || frame_start || frame_end || (do_shift && column_last));

  // Queue levels of the lines this pass reads
  assign ready_six = &(has_six | ~active);
  assign ready_two = &(has_two | ~active);

  // Step decision
  // Input pairs step the window without waiting. Edge steps of an input row run on their own;
  // drain steps and drain edge steps wait for output room.
  assign edge_step   = edge_count != 2'd0 && (edge_live || room);
  assign drain_ok    = busy && ended && edge_count == 2'd0 && select_fresh && room;
  assign drain_load  = drain_ok && drain_x == 11'd0 && ready_six;
  assign drain_shift = drain_ok && drain_x != 11'd0 && ready_two;
  assign do_load     = live_load || drain_load;
  assign do_shift    = live_shift || drain_shift;
  assign column_last = live ? pair_row_last : drain_x == drain_last_x;
  assign pass_done   = do_shift && column_last;
  assign step        = do_load || do_shift || edge_step;

  always_comb begin
    step_x     = 11'd0;
    step_y     = pass;
    step_first = 1'b0;
    step_last  = 1'b0;
    step_eol   = 1'b0;
    if (edge_step) begin
      step_y = edge_row;
      if (edge_count == 2'd2) begin
        step_x = edge_first_x;
      end else begin
        step_x    = geom_last_pair;
        step_eol  = 1'b1;
        step_last = edge_row == geom_last_row;
      end
    end else if (do_load) begin
      step_first = pass == 12'd0;
    end else if (live_shift) begin
      step_x = pair_x - 11'd2;
    end else begin
      step_x = drain_x;
    end
  end

  always_comb
    for (int l = 0; l < 4; l++) begin
      pop_six[l] = do_load && active[l];
      pop_two[l] = do_shift && active[l];
    end

  // Frame sequencing
  always_ff @(posedge clk)
    if (!rst_n) begin
      busy       <= 1'b0;
      ended      <= 1'b0;
      pass       <= 12'd0;
      drain_x    <= 11'd0;
      edge_count <= 2'd0;
      edge_live  <= 1'b0;
      owed       <= 2'd0;
    end else if (frame_load) begin
      busy       <= 1'b1;
      ended      <= 1'b0;
      pass       <= 12'd0;
      drain_x    <= 11'd0;
      edge_count <= 2'd0;
      owed       <= 2'd0;
    end else begin
      if (frame_end)
        ended <= 1'b1;
      if (pass_done) begin
        pass       <= pass + 12'd1;
        edge_count <= 2'd2;
        edge_live  <= live;
      end else if (edge_step) begin
        edge_count <= edge_count - 2'd1;
      end
      if (edge_step && step_last)
        busy <= 1'b0;
      if (drain_load || (drain_shift && !column_last))
        drain_x <= drain_x + 11'd1;
      else if (drain_shift)
        drain_x <= 11'd0;
      // Steps owed by pairs 0 and 1 of an input row, paid by the row's edge steps
      owed <= owed + {1'b0, live_prefetch} - {1'b0, edge_step && edge_live};
    end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_last   <= geom_last_row;
      drain_last_x <= geom_last_pair - 11'd2;
      edge_first_x <= geom_last_pair - 11'd1;
    end else if (frame_end) begin
      frame_last <= end_row;
    end
    if (pass_done)
      edge_row <= pass;
  end

  assign idle = !busy;

  // Line buffers
  dbf_line_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_load    (frame_load),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_row      (pair_row),
    .pair_row_last (pair_row_last),
    .write_en      (write_en),
    .write_line    (write_line),
    .write_macro   (write_macro),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .tag_valid     (tag_valid),
    .tag_row       (tag_row),
    .tag_pixels    (tag_pixels)
  );

  for (genvar l = 0; l < 4; l++) begin : g_line
    dbf_line_reader #(
      .LINE (l)
    ) u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .frame_load  (frame_load),
      .frame_start (frame_start),
      .width       (geom_width),
      .height      (geom_height),
      .last_row    (frame_last),
      .tag_valid   (tag_valid[l]),
      .tag_turn    (tag_row[l][11:2]),
      .tag_pixels  (tag_pixels[l]),
      .write_en    (write_en && write_line == 2'(l)),
      .write_macro (write_macro),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .pop_two     (pop_two[l]),
      .pop_six     (pop_six[l]),
      .head        (head[l]),
      .has_two     (has_two[l]),
      .has_six     (has_six[l])
    );
  end

  // New columns
  // Rows from the line buffers take three pairs at a row start and one pair per step. The newest
  // row comes from the input during the frame and repeats the last row in the drain.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      load_first[j]  = {head[select[j]][1], head[select[j]][0]};
      load_second[j] = {head[select[j]][3], head[select[j]][2]};
      load_third[j]  = {head[select[j]][5], head[select[j]][4]};
    end
    if (ended) begin
      load_first[4]  = load_first[3];
      load_second[4] = load_second[3];
      load_third[4]  = load_third[3];
    end else begin
      load_first[4]  = prefetch[0];
      load_second[4] = prefetch[1];
      load_third[4]  = pair_data;
    end
  end

  always_ff @(posedge clk)
    if (live_prefetch && !pair_x[0])
      prefetch[0] <= pair_data;
    else if (live_prefetch)
      prefetch[1] <= pair_data;

  // Window shift register
  // The left edge repeats Y0 for both luma pixels and the right edge repeats Y1; chroma repeats
  // the edge pair.
  always_ff @(posedge clk)
    for (int r = 0; r < 5; r++)
      if (do_load) begin
        column[r][0] <= {load_first[r][39:30], load_first[r][9:0], load_first[r][19:10], load_first[r][9:0]};
        column[r][1] <= {load_first[r][39:30], load_first[r][9:0], load_first[r][19:10], load_first[r][9:0]};
        column[r][2] <= load_first[r];
        column[r][3] <= load_second[r];
        column[r][4] <= load_third[r];
      end else if (do_shift || edge_step) begin
        for (int k = 0; k < 4; k++)
          column[r][k] <= column[r][k + 1];
        if (edge_step)
          column[r][4] <= {column[r][4][39:20], column[r][4][19:10], column[r][4][29:20]};
        else
          column[r][4] <= (r == 4 && !ended) ? pair_data : load_first[r];
      end

  // Window stage outputs
  always_ff @(posedge clk)
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_sol   <= 1'b0;
      win_eol   <= 1'b0;
    end else begin
      win_valid <= step;
      win_first <= step_first;
      win_last  <= step_last;
      win_sol   <= do_load;
      win_eol   <= step_eol;
    end

  always_ff @(posedge clk)
    if (step) begin
      win_x <= step_x;
      win_y <= step_y;
    end

  for (genvar r = 0; r < 5; r++) begin : g_row
    for (genvar c = 0; c < 6; c++) begin : g_luma
      assign win_luma[r][c] = column[r][c / 2 + 1][(c % 2) * 20 +: 10];
    end
    for (genvar k = 0; k < 5; k++) begin : g_chroma
      assign win_cb[r][k] = column[r][k][19:10];
      assign win_cr[r][k] = column[r][k][39:30];
    end
  end

endmodule
