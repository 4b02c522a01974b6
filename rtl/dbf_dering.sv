// Sigma filter on the two luma pixels of the pair, one lane each.
// A lane averages the window samples within sigma of its centre over five rows and SIGMA_COLS
// columns, dividing by the count through a reciprocal table, and flags the pixel to hold when it
// sits on a strong edge. The range test runs on the window, the taken samples are summed per row
// and then across the rows, and the product with the reciprocal is built in two halves that the
// output stage of the filter adds. The lanes run on their own gated clock, so their registers
// keep stale values while deringing is off and must not be selected then.
module dbf_dering (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic [9:0]            sigma,
  input  logic [9:0]            edge_thr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Narrow lanes leave the outer window columns unread.
  input  logic [4:0][5:0][9:0]  win_luma,
  input  logic [4:0][5:0][9:0]  luma,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            hold,
  output logic [1:0][9:0]       smooth
);

  localparam int HALF        = (dbf_pkg::SIGMA_COLS - 1) / 2;
  localparam int FIRST_COL   = 2 - HALF;
  localparam int TAPS        = 5 * dbf_pkg::SIGMA_COLS;
  localparam int ROW_W       = $clog2(dbf_pkg::SIGMA_COLS * 1023 + 1);
  localparam int ROW_COUNT_W = $clog2(dbf_pkg::SIGMA_COLS + 1);
  localparam int SUM_W       = $clog2(TAPS * 1023 + 1);
  localparam int COUNT_W     = $clog2(TAPS + 1);
  localparam int HALF_W      = SUM_W + 9;
  localparam int PRODUCT_W   = SUM_W + 17;

  logic                        lane_clk;

  logic signed [11:0]          lower [2];
  logic signed [11:0]          upper [2];
  logic [1:0][4:0][dbf_pkg::SIGMA_COLS-1:0] in_range;
  logic [1:0][4:0][dbf_pkg::SIGMA_COLS-1:0] in_range_q;

  logic [1:0][4:0][4:0]        taken;
  logic [1:0][4:0][4:0][9:0]   masked;
  logic [1:0][4:0][ROW_W-1:0]  row_sum;
  logic [1:0][4:0][ROW_COUNT_W-1:0] row_count;
  logic [1:0][10:0]            gradient;
  logic [1:0][4:0][ROW_W-1:0]  row_sum_q;
  logic [1:0][4:0][ROW_COUNT_W-1:0] row_count_q;
  logic [1:0]                  hold_q;

  logic [1:0][SUM_W-1:0]       total;
  logic [1:0][COUNT_W-1:0]     count;
  logic [1:0][SUM_W-1:0]       total_q;
  logic [1:0][16:0]            reciprocal_q;
  logic [1:0]                  hold_qq;

  logic [1:0][HALF_W-1:0]      product_high;
  logic [1:0][HALF_W-1:0]       product_low;
  logic [1:0][HALF_W-1:0]      product_high_q;
  logic [1:0][HALF_W-1:0]       product_low_q;
  logic [1:0][PRODUCT_W-1:0]   product;
  logic [1:0][PRODUCT_W-17:0]  rounded;

  dbf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (lane_clk)
  );

  // range test on the window
  for (genvar lane = 0; lane < 2; lane++) begin : g_range
    assign lower[lane] = $signed({2'b00, win_luma[2][2+lane]}) - $signed({2'b00, sigma});
    assign upper[lane] = $signed({2'b00, win_luma[2][2+lane]}) + $signed({2'b00, sigma});

    for (genvar r = 0; r < 5; r++) begin : g_row
      for (genvar c = 0; c < dbf_pkg::SIGMA_COLS; c++) begin : g_col
        assign in_range[lane][r][c] = ($signed({2'b00, win_luma[r][FIRST_COL+c+lane]}) >= lower[lane])
                                   && ($signed({2'b00, win_luma[r][FIRST_COL+c+lane]}) <= upper[lane]);
      end
    end
  end

  always_ff @(posedge lane_clk)
    in_range_q <= in_range;

  // row sums, row counts and edge test
  // The trees are written for five columns, and narrow lanes tie the outer taps to zero.
  for (genvar lane = 0; lane < 2; lane++) begin : g_row_sum
    for (genvar r = 0; r < 5; r++) begin : g_row
      for (genvar c = 0; c < 5; c++) begin : g_col
        if (c < dbf_pkg::SIGMA_COLS) begin : g_tap
          assign taken[lane][r][c]  = in_range_q[lane][r][c];
          assign masked[lane][r][c] = in_range_q[lane][r][c] ? luma[r][FIRST_COL+c+lane] : 10'd0;
        end else begin : g_none
          assign taken[lane][r][c]  = 1'b0;
          assign masked[lane][r][c] = 10'd0;
        end
      end

      assign row_sum[lane][r] = ROW_W'(({3'b000, masked[lane][r][0]} + {3'b000, masked[lane][r][1]})
                                     + ({3'b000, masked[lane][r][2]} + {3'b000, masked[lane][r][3]})
                                     + {3'b000, masked[lane][r][4]});
      assign row_count[lane][r] = ROW_COUNT_W'(({2'b00, taken[lane][r][0]} + {2'b00, taken[lane][r][1]})
                                             + ({2'b00, taken[lane][r][2]} + {2'b00, taken[lane][r][3]})
                                             + {2'b00, taken[lane][r][4]});
    end

    assign gradient[lane] = absolute_difference(luma[2][3+lane], luma[2][1+lane]) + absolute_difference(luma[3][2+lane], luma[1][2+lane]);
  end

  always_ff @(posedge lane_clk) begin
    row_sum_q   <= row_sum;
    row_count_q <= row_count;
    for (int lane = 0; lane < 2; lane++)
      hold_q[lane] <= gradient[lane] > {1'b0, edge_thr};
  end

  // sum over the rows, count and reciprocal
  for (genvar lane = 0; lane < 2; lane++) begin : g_total
    assign total[lane] = SUM_W'(({2'b00, row_sum_q[lane][0]} + {2'b00, row_sum_q[lane][1]})
                              + ({2'b00, row_sum_q[lane][2]} + {2'b00, row_sum_q[lane][3]})
                              + {2'b00, row_sum_q[lane][4]});
    assign count[lane] = COUNT_W'(({2'b00, row_count_q[lane][0]} + {2'b00, row_count_q[lane][1]})
                                + ({2'b00, row_count_q[lane][2]} + {2'b00, row_count_q[lane][3]})
                                + {2'b00, row_count_q[lane][4]});
  end

  always_ff @(posedge lane_clk) begin
    total_q <= total;
    for (int lane = 0; lane < 2; lane++)
      reciprocal_q[lane] <= reciprocal_of(5'(count[lane]));
    hold_qq <= hold_q;
  end

  // product halves, rounding constant in the low half
  for (genvar lane = 0; lane < 2; lane++) begin : g_product
    assign product_high[lane] = {9'd0, total_q[lane]} * {{(SUM_W){1'b0}}, reciprocal_q[lane][16:8]};
    assign product_low[lane]  = {9'd0, total_q[lane]} * {{(SUM_W+1){1'b0}}, reciprocal_q[lane][7:0]} + HALF_W'(32768);
  end

  always_ff @(posedge lane_clk) begin
    product_high_q <= product_high;
    product_low_q  <= product_low;
    hold           <= hold_qq;
  end

  // final sum and limit, read by the output register of the filter
  for (genvar lane = 0; lane < 2; lane++) begin : g_divide
    assign product[lane] = {product_high_q[lane], 8'd0} + PRODUCT_W'(product_low_q[lane]);
    assign rounded[lane] = product[lane][PRODUCT_W-1:16];
    assign smooth[lane]  = (rounded[lane] > 1023) ? 10'd1023 : rounded[lane][9:0];
  end

  function automatic logic [10:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    return (a >= b) ? {1'b0, a - b} : {1'b0, b - a};
  endfunction

  // floor((65536 + floor(n / 2)) / n)
  function automatic logic [16:0] reciprocal_of(input logic [4:0] n);
    case (n)
      5'd1:    return 17'd65536;
      5'd2:    return 17'd32768;
      5'd3:    return 17'd21845;
      5'd4:    return 17'd16384;
      5'd5:    return 17'd13107;
      5'd6:    return 17'd10923;
      5'd7:    return 17'd9362;
      5'd8:    return 17'd8192;
      5'd9:    return 17'd7282;
      5'd10:   return 17'd6554;
      5'd11:   return 17'd5958;
      5'd12:   return 17'd5461;
      5'd13:   return 17'd5041;
      5'd14:   return 17'd4681;
      5'd15:   return 17'd4369;
      5'd16:   return 17'd4096;
      5'd17:   return 17'd3855;
      5'd18:   return 17'd3641;
      5'd19:   return 17'd3449;
      5'd20:   return 17'd3277;
      5'd21:   return 17'd3121;
      5'd22:   return 17'd2979;
      5'd23:   return 17'd2849;
      5'd24:   return 17'd2731;
      5'd25:   return 17'd2621;
      default: return 17'd0;
    endcase
  endfunction

endmodule
