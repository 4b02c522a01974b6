// Packs each incoming row into three-pixel words and writes them into line (row mod 4)
module dbf_line_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_load,
  input  logic             pair_valid,
  input  logic [39:0]      pair_data,
  input  logic [11:0]      pair_row,
  input  logic             pair_row_last,
  output logic             write_en,
  output logic [1:0]       write_line,
  output logic [2:0]       write_macro,
  output logic [7:0]       write_addr,
  output logic [59:0]      write_data,
  output logic [3:0]       tag_valid,
  output logic [3:0][11:0] tag_row,
  output logic [3:0][11:0] tag_pixels
);

  logic [19:0] pixel_even;
  logic [19:0] pixel_odd;
  logic [1:0]  phase;
  logic [19:0] hold_first;
  logic [19:0] hold_second;
  logic        flush;
  logic [19:0] flush_pixel;
  logic [11:0] flush_row;
  logic [11:0] write_row;
  logic        row_done;
  logic [2:0]  word_macro;
  logic [7:0]  word_addr;
  logic        word_first;

  assign pixel_even = pair_data[19:0];
  assign pixel_odd  = pair_data[39:20];

  // Word assembly
  // Three pairs make two words. A row whose width is not a multiple of three ends with a short
  // word, and when it ends on the second pair of a group that word goes out one cycle later,
  // in the slot of the next row's first pair, which writes nothing.
  always_comb begin
    write_en   = 1'b0;
    write_data = {pixel_odd, pixel_even, hold_first};
    write_row  = pair_row;
    row_done   = 1'b0;
    if (flush) begin
      write_en   = 1'b1;
      write_data = {40'd0, flush_pixel};
      write_row  = flush_row;
      row_done   = 1'b1;
    end else if (pair_valid) begin
      case (phase)
        2'd0: begin
          write_en   = pair_row_last;
          write_data = {20'd0, pixel_odd, pixel_even};
          row_done   = pair_row_last;
        end
        2'd1: begin
          write_en   = 1'b1;
          write_data = {pixel_even, hold_second, hold_first};
        end
        default: begin
          write_en   = 1'b1;
          write_data = {pixel_odd, pixel_even, hold_first};
          row_done   = pair_row_last;
        end
      endcase
    end
  end

  assign write_line  = write_row[1:0];
  assign write_macro = word_macro;
  assign write_addr  = word_addr;

  always_ff @(posedge clk)
    if (!rst_n || frame_load) begin
      phase <= 2'd0;
      flush <= 1'b0;
    end else begin
      flush <= pair_valid && pair_row_last && phase == 2'd1;
      if (pair_valid) begin
        if (pair_row_last || phase == 2'd2)
          phase <= 2'd0;
        else
          phase <= phase + 2'd1;
      end
    end

  always_ff @(posedge clk) begin
    if (pair_valid && phase == 2'd0) begin
      hold_first  <= pixel_even;
      hold_second <= pixel_odd;
    end
    if (pair_valid && phase == 2'd1)
      hold_first <= pixel_odd;
    if (pair_valid && pair_row_last) begin
      flush_pixel <= pixel_odd;
      flush_row   <= pair_row;
    end
  end

  // Word position in the row: macro w mod 5, address w div 5
  always_ff @(posedge clk)
    if (!rst_n || frame_load) begin
      word_macro <= 3'd0;
      word_addr  <= 8'd0;
      word_first <= 1'b1;
    end else if (write_en) begin
      if (row_done) begin
        word_macro <= 3'd0;
        word_addr  <= 8'd0;
        word_first <= 1'b1;
      end else begin
        word_first <= 1'b0;
        if (word_macro == 3'd4) begin
          word_macro <= 3'd0;
          word_addr  <= word_addr + 8'd1;
        end else begin
          word_macro <= word_macro + 3'd1;
        end
      end
    end

  // Which row each line holds and how far it is written, for the readers
  always_ff @(posedge clk)
    if (!rst_n || frame_load)
      tag_valid <= '0;
    else if (write_en)
      tag_valid[write_line] <= 1'b1;

  always_ff @(posedge clk)
    if (write_en) begin
      if (word_first) begin
        tag_row[write_line]    <= write_row;
        tag_pixels[write_line] <= 12'd3;
      end else begin
        tag_pixels[write_line] <= tag_pixels[write_line] + 12'd3;
      end
    end

endmodule
