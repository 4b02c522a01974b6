// Bucket array of the grid search, with its fold and scan ports
//
// Bucket j of the current pitch lives in row j/8, column j%8. The bins of one
// word land 8 buckets apart, so each row has its own read-add-write slot and
// takes one bin a cycle, from the first-lap lanes or, in rows 0..6, from the
// later-lap lanes. The scan reads one row a cycle and clears it after its last
// read; past the end of the pitch it reads row 0 again, shifted by pitch mod 8,
// which closes the circular window.
module dbf_fold_buckets (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  clear_all,

  input  logic                  fold_valid,
  input  logic [7:0]            fold_base,
  input  logic                  first_enable,
  input  logic [3:0]            first_count,
  input  logic [2:0]            second_count,
  input  logic [2:0]            second_column,
  input  logic [7:0][11:0]      lane_first,
  input  logic [6:0][11:0]      lane_second,

  input  logic                  scan_valid,
  input  logic [4:0]            scan_step,
  input  logic [7:0]            pitch,
  output logic [7:0][21:0]      scan_row
);

  localparam int ROWS = 24;

  // Bins per bucket column are bounded by the pitch's common divisor with 8,
  // so the odd columns never pass 19 bits and column 0 needs all 22.
  function automatic int bucket_width(input int column);
    if (column == 0)
      return 22;
    if (column == 4)
      return 21;
    if (column % 2 == 0)
      return 20;
    return 19;
  endfunction

  logic [ROWS-1:0][7:0][21:0] bucket;

  logic [4:0] first_row;
  logic [5:0] first_end;
  logic [2:0] wrap_shift;
  logic [7:0] column_first_hot;
  logic [7:0] column_second_hot;

  // Word placement
  assign first_row  = fold_base[7:3];
  assign first_end  = {1'b0, first_row} + {2'b00, first_count};
  assign wrap_shift = pitch[2:0];

  always_comb begin
    column_first_hot  = 8'd0;
    column_second_hot = 8'd0;
    column_first_hot[fold_base[2:0]] = 1'b1;
    column_second_hot[second_column] = 1'b1;
  end

  // Scan geometry
  logic [4:0] full_rows;
  logic       partial_row;
  logic [4:0] last_step;
  logic       step_normal;
  logic       step_wrap;
  logic       step_tail;

  assign full_rows   = pitch[7:3];
  assign partial_row = (pitch[2:0] != 3'd0);
  assign last_step   = full_rows + {4'd0, partial_row};
  assign step_normal = scan_valid && (scan_step < full_rows);
  assign step_wrap   = scan_valid && (scan_step == full_rows);
  assign step_tail   = scan_valid && partial_row && (scan_step == full_rows + 5'd1);

  // Row slots
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        hit_first;
    logic        hit_second;
    logic [11:0] addend;
    logic [7:0]  column_hot;
    logic [21:0] current;
    logic [21:0] updated;
    logic        clear_row;

    assign hit_first = fold_valid && first_enable && (5'(row) >= first_row) && (6'(row) < first_end);

    // Only rows 0..6 see a later lap
    if (row < 7) begin : g_second
      assign hit_second = fold_valid && (3'(row) < second_count);
    end else begin : g_first_only
      assign hit_second = 1'b0;
    end

    always_comb begin
      addend     = 12'd0;
      column_hot = 8'd0;
      if (hit_first) begin
        addend     = lane_first[row % 8];
        column_hot = column_first_hot;
      end else if (hit_second) begin
        addend     = lane_second[row % 7];
        column_hot = column_second_hot;
      end
    end

    always_comb begin
      current = 22'd0;
      for (int column = 0; column < 8; column++) begin
        current = current | (bucket[row][column] & {22{column_hot[column]}});
      end
    end

    assign updated = current + {10'd0, addend};

    // The scan clears a row at its last read: rows 1..pitch/8 as they pass,
    // row 0 at the final step, because the wrap reads it again.
    assign clear_row = clear_all
                    || (scan_valid && (scan_step != 5'd0) && (scan_step <= full_rows) && (scan_step == 5'(row)))
                    || (scan_valid && (scan_step == last_step) && (row == 0));

    for (genvar column = 0; column < 8; column++) begin : g_column
      localparam int WIDTH = bucket_width(column);

      logic             write_clk;
      logic [WIDTH-1:0] value;

      dbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (column_hot[column] || clear_row),
        .test_enable (test_mode),
        .gclk        (write_clk)
      );

      always_ff @(posedge write_clk)
        value <= updated[WIDTH-1:0];

      assign bucket[row][column] = 22'(value);
    end
  end

  // Scan read, one lane per column
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [ROWS-1:0] row_select;
    logic [7:0]      wrap_select;
    logic [2:0]      wrap_column;
    logic            lane_low;

    // Lanes below pitch mod 8 come from the partial row; lane 7 never does
    if (lane == 7) begin : g_lane_top
      assign lane_low = 1'b0;
    end else begin : g_lane_other
      assign lane_low = (3'(lane) < wrap_shift);
    end

    assign wrap_column = 3'(lane) - wrap_shift;

    always_comb begin
      row_select = '0;
      if (step_normal)
        row_select[scan_step] = 1'b1;
      if (step_wrap && partial_row && lane_low)
        row_select[full_rows] = 1'b1;
      if (step_wrap && !partial_row)
        row_select[0] = 1'b1;
    end

    always_comb begin
      wrap_select = 8'd0;
      if ((step_wrap && partial_row && !lane_low) || (step_tail && lane_low))
        wrap_select[wrap_column] = 1'b1;
    end

    always_comb begin
      scan_row[lane] = 22'd0;
      for (int row = 0; row < ROWS; row++) begin
        scan_row[lane] = scan_row[lane] | (bucket[row][lane] & {22{row_select[row]}});
      end
      for (int column = 0; column < 8; column++) begin
        if (column != lane)
          scan_row[lane] = scan_row[lane] | (bucket[0][column] & {22{wrap_select[column]}});
      end
    end
  end

endmodule
