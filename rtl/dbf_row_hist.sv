// Row histogram, 2560 bins of 24 bits in two macros.
// The row scores of a line are summed in a register and added to the row's bin by one
// read-modify-write at the end of the line, with the same timing as the column words. The row
// position is kept as a word and lane count, so no division by five is needed.
module dbf_row_hist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [11:0]       height,
  input  logic              sweep,
  input  logic [7:0]        sweep_addr,
  input  logic              score_valid,
  input  logic              score_first,
  input  logic              score_last,
  input  logic              score_sol,
  input  logic              score_eol,
  input  logic [1:0][3:0]   row_score,
  input  logic              rd_en,
  input  logic [8:0]        rd_word,
  output logic [127:0]      rd_data,
  output logic              flushed
);

  logic [15:0]            row_sum;
  logic [15:0]            row_sum_next;
  logic                   close;
  logic [8:0]             row_word;
  logic [2:0]             row_lane;
  logic [15:0]            total;
  logic [2:0]             total_lane;
  logic                   total_macro;
  logic [2:0]             rmw_valid;
  logic [2:0]             rmw_last;
  logic                   write_req;
  logic [1:0]             ce_q;
  logic [1:0]             we_q;
  logic [1:0][7:0]        addr_q;
  logic [127:0]           wdata_q;
  logic [1:0]             ce;
  logic [1:0][7:0]        addr;
  logic [1:0][127:0]      rdata;
  logic                   sram_clk;
  // The top byte of a row word stays zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]           data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][23:0]       word;
  logic [23:0]            bin;
  logic [23:0]            bin_sum;
  logic [4:0][23:0]       updated;
  logic                   data_macro;
  logic                   rd_valid;
  logic                   rd_macro;
  logic [11:0]            rd_base;
  logic signed [12:0]     rd_left;
  logic [4:0]             lane_mask;
  logic [4:0]             rd_mask;

  // row sum
  assign row_sum_next = (score_sol ? 16'd0 : row_sum) + 16'(row_score[0]) + 16'(row_score[1]);
  assign close        = score_valid && score_eol;

  always_ff @(posedge clk)
    if (score_valid)
      row_sum <= row_sum_next;

  // bin of the current row
  always_ff @(posedge clk)
    if (!rst_n) begin
      row_word <= '0;
      row_lane <= '0;
    end else if (score_valid && score_first) begin
      row_word <= '0;
      row_lane <= '0;
    end else if (close) begin
      row_word <= (row_lane == 3'd4) ? row_word + 9'd1 : row_word;
      row_lane <= (row_lane == 3'd4) ? 3'd0 : row_lane + 3'd1;
    end

  // Rows close at least eight steps apart, so one set of holding registers serves the update.
  always_ff @(posedge clk)
    if (close) begin
      total       <= row_sum_next;
      total_lane  <= row_lane;
      total_macro <= row_word[0];
    end

  // read-modify-write pipeline
  always_ff @(posedge clk)
    if (!rst_n) begin
      rmw_valid <= '0;
      rmw_last  <= '0;
    end else begin
      rmw_valid <= {rmw_valid[1:0], close};
      rmw_last  <= {rmw_last[1:0], close && score_last};
    end

  always_ff @(posedge clk)
    if (!rst_n)
      flushed <= 1'b0;
    else
      flushed <= rmw_valid[2] && rmw_last[2];

  assign write_req = rmw_valid[2];

  // macro inputs
  for (genvar m = 0; m < 2; m++) begin : g_port
    logic read_req;
    logic write_here;

    assign read_req   = close && row_word[0] == 1'(m);
    assign write_here = write_req && total_macro == 1'(m);

    always_ff @(posedge clk)
      if (!rst_n) begin
        ce_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= sweep || read_req || write_here;
        we_q[m] <= sweep || write_here;
      end

    always_ff @(posedge clk)
      if (sweep)
        addr_q[m] <= sweep_addr;
      else if (read_req)
        addr_q[m] <= row_word[8:1];

    // The search port reaches the macro without a flop of ours to keep its 2-cycle read.
    // Its requests come from the engine's registers.
    assign ce[m]   = ce_q[m] || (rd_en && rd_word[0] == 1'(m));
    assign addr[m] = rd_en ? rd_word[8:1] : addr_q[m];

    dbf_sram_256x128 u_sram (
      .clk      (clk),
      .sram_clk (sram_clk),
      .ce       (ce[m]),
      .we       (we_q[m]),
      .addr     (addr[m]),
      .wdata    (wdata_q),
      .rdata    (rdata[m])
    );
  end

  dbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (|ce),
    .test_enable (test_mode),
    .gclk        (sram_clk)
  );

  // read data of either macro
  always_ff @(posedge clk)
    data_macro <= rmw_valid[1] ? total_macro : rd_macro;

  assign data = rdata[data_macro];
  assign word = data[119:0];

  // bin update
  always_comb begin
    bin = word[0];
    for (int i = 1; i < 5; i++)
      if (total_lane == 3'(i))
        bin = word[i];
  end

  assign bin_sum = bin + 24'(total);

  always_comb
    for (int i = 0; i < 5; i++)
      updated[i] = (total_lane == 3'(i)) ? bin_sum : word[i];

  always_ff @(posedge clk)
    if (sweep)
      wdata_q <= '0;
    else if (rmw_valid[2])
      wdata_q <= {8'h00, updated};

  // search read port, bins at or beyond the height read 0
  always_ff @(posedge clk)
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= rd_en;

  always_ff @(posedge clk)
    if (rd_en) begin
      rd_macro <= rd_word[0];
      rd_base  <= {1'b0, rd_word, 2'b00} + 12'(rd_word);
    end

  assign rd_left = $signed({1'b0, height}) - $signed({1'b0, rd_base});

  always_comb
    for (int i = 0; i < 5; i++)
      lane_mask[i] = rd_left > $signed(13'(i));

  always_ff @(posedge clk)
    if (!rst_n)
      rd_mask <= '0;
    else
      rd_mask <= rd_valid ? lane_mask : 5'h00;

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < 5; i++)
      rd_data[24*i +: 24] = rd_mask[i] ? word[i] : 24'h000000;
  end

  // Rows of one frame are at least eight steps long, and the search never overlaps a frame.
  a_no_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(close && rmw_valid != 3'b000) && !(rd_en && (ce_q != 2'b00)));

endmodule
