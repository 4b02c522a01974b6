// Pixel queue between one line buffer and the window
module dbf_line_fifo #(
  parameter int DEPTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [1:0]       push_pixels,
  input  logic [59:0]      push_data,
  input  logic             pop_two,
  input  logic             pop_six,
  output logic [5:0][19:0] head,
  output logic             has_two,
  output logic             has_six
);

  logic [19:0] pixel [DEPTH];
  logic [3:0]  count;
  logic [3:0]  popped;
  logic [3:0]  count_next;
  logic [4:0]  offset_none [DEPTH];
  logic [4:0]  offset_two [DEPTH];
  logic [4:0]  offset_six [DEPTH];
  logic [4:0]  offset [DEPTH];

  always_comb begin
    popped = 4'd0;
    if (pop_six)
      popped = 4'd6;
    else if (pop_two)
      popped = 4'd2;
  end

  assign count_next = count - popped + (push ? {2'd0, push_pixels} : 4'd0);

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      count   <= 4'd0;
      has_two <= 1'b0;
      has_six <= 1'b0;
    end else begin
      count   <= count_next;
      has_two <= count_next >= 4'd2;
      has_six <= count_next >= 4'd6;
    end

  // Position of each entry behind the kept pixels, for each pop amount
  // These depend on the count alone, so the pop only picks one of them late in the cycle. A negative
  // offset means the entry takes a kept pixel, 0 to 2 a pixel of the pushed word.
  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      offset_none[i] = 5'(i) - {1'b0, count};
      offset_two[i]  = 5'(i) + 5'd2 - {1'b0, count};
      offset_six[i]  = 5'(i) + 5'd6 - {1'b0, count};
      if (pop_six)
        offset[i] = offset_six[i];
      else if (pop_two)
        offset[i] = offset_two[i];
      else
        offset[i] = offset_none[i];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++) begin
      if (offset[i][4]) begin
        if (pop_six && i + 6 < DEPTH)
          pixel[i] <= pixel[i + 6];
        else if (pop_two && !pop_six && i + 2 < DEPTH)
          pixel[i] <= pixel[i + 2];
      end else if (push) begin
        if (offset[i] == 5'd0)
          pixel[i] <= push_data[19:0];
        else if (offset[i] == 5'd1)
          pixel[i] <= push_data[39:20];
        else if (offset[i] == 5'd2)
          pixel[i] <= push_data[59:40];
      end
    end

  for (genvar k = 0; k < 6; k++) begin : g_head
    assign head[k] = pixel[k];
  end

endmodule
