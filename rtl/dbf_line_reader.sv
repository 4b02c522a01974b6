// Read scheduling for one line of the line buffer.
// For every output row (pass) that needs this line, the reader reads the row the line holds into
// the pixel queue, as far ahead of the window as the queue allows. A word of the row being written
// is read only after its write, and a read gives way to a write of the same macro.
module dbf_line_reader #(
  parameter int LINE  = 0,
  parameter int DEPTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             frame_load,
  input  logic             frame_start,
  input  logic [11:0]      width,
  input  logic [11:0]      height,
  input  logic [11:0]      last_row,
  input  logic             tag_valid,
  input  logic [9:0]       tag_turn,
  input  logic [11:0]      tag_pixels,
  input  logic             write_en,
  input  logic [2:0]       write_macro,
  input  logic [7:0]       write_addr,
  input  logic [59:0]      write_data,
  input  logic             pop_two,
  input  logic             pop_six,
  output logic [5:0][19:0] head,
  output logic             has_two,
  output logic             has_six
);

  // First pass: rows -2..1, so lines 0 and 1 hold rows 0 and 1, lines 2 and 3 rows -2 and -1
  localparam logic [12:0] FIRST_ROW = (LINE < 2) ? 13'(LINE) : 13'(LINE) - 13'd4;

  logic        running;
  logic [11:0] passes_left;
  logic [1:0]  pass_low;
  logic [12:0] row;
  logic [11:0] pixel;
  logic [11:0] remaining;
  logic [2:0]  macro;
  logic [7:0]  addr;
  logic [3:0]  queued;

  logic        row_fits;
  logic        needed;
  logic [9:0]  read_turn;
  logic        written;
  logic        room;
  logic        conflict;
  logic        issue;
  logic        last_word;
  logic [1:0]  pixels;
  logic        skip;
  logic        advance;
  logic [1:0]  old_low;
  logic [3:0]  popped;

  logic        data_valid;
  logic [1:0]  data_pixels;
  logic [59:0] data;

  // Row needed by the current pass: the one of rows y-2..y+1 that falls on this line, or the last
  // row of the frame once the rows run out
  assign row_fits  = !row[12] && row[11:0] <= last_row;
  assign needed    = running && passes_left != 12'd0 && !row[12] && (row_fits || last_row[1:0] == 2'(LINE));
  assign read_turn = row_fits ? row[11:2] : last_row[11:2];

  // Read-after-write guard against the writer's progress on this line. Rows on one line differ
  // by a multiple of four, so the ring turn (row div 4) tells them apart.
  assign written = tag_valid
                   && (read_turn < tag_turn || (read_turn == tag_turn && pixel < tag_pixels));

  assign room      = queued <= 4'(DEPTH - 3);
  assign conflict  = write_en && write_macro == macro;
  assign issue     = needed && written && room && !conflict;
  assign last_word = remaining <= 12'd3;
  assign pixels    = last_word ? remaining[1:0] : 2'd3;
  assign skip      = running && passes_left != 12'd0 && !needed;
  assign advance   = skip || (issue && last_word);

  // Leaving pass q drops row q-2 from the window, so the line that held it moves on by four rows
  assign old_low = pass_low - 2'd2;

  always_ff @(posedge clk)
    if (!rst_n || frame_load) begin
      running     <= 1'b0;
      passes_left <= 12'd0;
      pass_low    <= 2'd0;
      row         <= FIRST_ROW;
    end else if (frame_start) begin
      running     <= 1'b1;
      passes_left <= height;
    end else if (advance) begin
      passes_left <= passes_left - 12'd1;
      pass_low    <= pass_low + 2'd1;
      if (row[1:0] == old_low)
        row <= row + 13'd4;
    end

  // Word position inside the row
  always_ff @(posedge clk)
    if (frame_start || advance) begin
      pixel     <= 12'd0;
      remaining <= width;
      macro     <= 3'd0;
      addr      <= 8'd0;
    end else if (issue) begin
      pixel     <= pixel + 12'd3;
      remaining <= remaining - 12'd3;
      if (macro == 3'd4) begin
        macro <= 3'd0;
        addr  <= addr + 8'd1;
      end else begin
        macro <= macro + 3'd1;
      end
    end

  // Pixels in the queue and on their way
  always_comb begin
    popped = 4'd0;
    if (pop_six)
      popped = 4'd6;
    else if (pop_two)
      popped = 4'd2;
  end

  always_ff @(posedge clk)
    if (!rst_n || frame_load)
      queued <= 4'd0;
    else
      queued <= queued + (issue ? {2'd0, pixels} : 4'd0) - popped;

  dbf_line_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .read_en     (issue),
    .read_macro  (macro),
    .read_addr   (addr),
    .read_pixels (pixels),
    .write_en    (write_en),
    .write_macro (write_macro),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .data_valid  (data_valid),
    .data_pixels (data_pixels),
    .data        (data)
  );

  dbf_line_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (frame_load),
    .push        (data_valid),
    .push_pixels (data_pixels),
    .push_data   (data),
    .pop_two     (pop_two),
    .pop_six     (pop_six),
    .head        (head),
    .has_two     (has_two),
    .has_six     (has_six)
  );

endmodule
