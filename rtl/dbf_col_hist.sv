// Column histogram, 4096 saturating 16-bit bins in two macros.
// The scores of four pairs are gathered into one 8-bin word, which is then updated by a
// read-modify-write: read at close + 1, add at close + 3, write at close + 4. Consecutive words
// alternate between the macros and two words of one macro close at least four steps apart,
// so a read never meets a write in one macro. The same macros serve the clear sweep and the
// search's read port.
module dbf_col_hist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [11:0]       width,
  input  logic              sweep,
  input  logic [7:0]        sweep_addr,
  input  logic              score_valid,
  input  logic              score_last,
  input  logic              score_eol,
  input  logic [10:0]       score_x,
  input  logic [1:0][3:0]   col_score,
  input  logic              rd_en,
  input  logic [8:0]        rd_word,
  output logic [127:0]      rd_data,
  output logic              flushed
);

  logic [3:0][1:0][3:0]   gather;
  logic [3:0][1:0][3:0]   merged;
  logic [1:0]             lane;
  logic                   close;
  logic [1:0][7:0][3:0]   pending;
  logic [2:0]             rmw_valid;
  logic [2:0]             rmw_last;
  logic [2:0]             rmw_macro;
  logic [1:0]             write_req;
  logic [1:0]             ce_q;
  logic [1:0]             we_q;
  logic [1:0][7:0]        addr_q;
  logic [127:0]           wdata_q;
  logic [1:0]             ce;
  logic [1:0][7:0]        addr;
  logic [1:0][127:0]      rdata;
  logic                   sram_clk;
  logic [7:0][15:0]       word;
  logic [7:0][3:0]        addend;
  logic [7:0][15:0]       updated;
  logic                   data_macro;
  logic                   rd_valid;
  logic [8:0]             rd_word_q;
  logic [7:0]             lane_mask;
  logic [7:0]             rd_mask;

  // gather one word of scores
  assign lane  = score_x[1:0];
  assign close = score_valid && (lane == 2'd3 || score_eol);

  always_comb
    for (int j = 0; j < 4; j++)
      if (lane == 2'(j))
        merged[j] = col_score;
      else if (lane == 2'd0)
        merged[j] = '0;
      else
        merged[j] = gather[j];

  always_ff @(posedge clk)
    if (score_valid)
      gather <= merged;

  for (genvar m = 0; m < 2; m++) begin : g_pending
    always_ff @(posedge clk)
      if (close && score_x[2] == 1'(m))
        pending[m] <= merged;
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
    rmw_macro <= {rmw_macro[1:0], score_x[2]};

  always_ff @(posedge clk)
    if (!rst_n)
      flushed <= 1'b0;
    else
      flushed <= rmw_valid[2] && rmw_last[2];

  assign write_req[0] = rmw_valid[2] && !rmw_macro[2];
  assign write_req[1] = rmw_valid[2] && rmw_macro[2];

  // macro inputs
  for (genvar m = 0; m < 2; m++) begin : g_port
    logic read_req;

    assign read_req = close && score_x[2] == 1'(m);

    always_ff @(posedge clk)
      if (!rst_n) begin
        ce_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= sweep || read_req || write_req[m];
        we_q[m] <= sweep || write_req[m];
      end

    always_ff @(posedge clk)
      if (sweep)
        addr_q[m] <= sweep_addr;
      else if (read_req)
        addr_q[m] <= score_x[10:3];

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
    data_macro <= rmw_valid[1] ? rmw_macro[1] : rd_word_q[0];

  assign word = rdata[data_macro];

  // saturating update
  assign addend = pending[rmw_macro[2]];

  always_comb
    for (int i = 0; i < 8; i++) begin
      logic [16:0] sum;
      sum        = {1'b0, word[i]} + 17'(addend[i]);
      updated[i] = sum[16] ? 16'hffff : sum[15:0];
    end

  always_ff @(posedge clk)
    if (sweep)
      wdata_q <= '0;
    else if (rmw_valid[2])
      wdata_q <= updated;

  // search read port, bins at or beyond the width read 0
  always_ff @(posedge clk)
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= rd_en;

  always_ff @(posedge clk)
    if (rd_en)
      rd_word_q <= rd_word;

  always_comb begin
    if (rd_word_q < width[11:3])
      lane_mask = 8'hff;
    else if (rd_word_q == width[11:3])
      lane_mask = ~(8'hff << width[2:0]);
    else
      lane_mask = 8'h00;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      rd_mask <= '0;
    else
      rd_mask <= rd_valid ? lane_mask : 8'h00;

  always_comb
    for (int i = 0; i < 8; i++)
      rd_data[16*i +: 16] = rd_mask[i] ? word[i] : 16'h0000;

  // Words of one macro close at least four steps apart, and the search never overlaps a frame.
  a_no_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(close && write_req[score_x[2]]) && !(rd_en && (ce_q != 2'b00)));

endmodule
