// One line of the line buffer: five macros, their request registers and one clock gate
module dbf_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_en,
  input  logic [2:0]  read_macro,
  input  logic [7:0]  read_addr,
  input  logic [1:0]  read_pixels,
  input  logic        write_en,
  input  logic [2:0]  write_macro,
  input  logic [7:0]  write_addr,
  input  logic [59:0] write_data,
  output logic        data_valid,
  output logic [1:0]  data_pixels,
  output logic [59:0] data
);

  logic [4:0]  ce_q;
  logic [4:0]  we_q;
  logic [7:0]  addr_q [5];
  logic [59:0] wdata_q;
  logic        sram_clk;
  logic [63:0] rdata [5];

  logic [2:0]  tag_valid;
  logic [2:0]  tag_macro [3];
  logic [1:0]  tag_pixels [3];

  // Request registers
  always_ff @(posedge clk)
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int m = 0; m < 5; m++) begin
        ce_q[m] <= (read_en && read_macro == 3'(m)) || (write_en && write_macro == 3'(m));
        we_q[m] <= write_en && write_macro == 3'(m);
      end
    end

  always_ff @(posedge clk)
    for (int m = 0; m < 5; m++)
      if (read_en && read_macro == 3'(m))
        addr_q[m] <= read_addr;
      else if (write_en && write_macro == 3'(m))
        addr_q[m] <= write_addr;

  always_ff @(posedge clk)
    if (write_en)
      wdata_q <= write_data;

  // Macros
  dbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|ce_q),
    .test_enable (test_mode),
    .gclk        (sram_clk)
  );

  for (genvar m = 0; m < 5; m++) begin : g_macro
    dbf_sram_256x64 u_sram (
      .clk      (clk),
      .sram_clk (sram_clk),
      .ce       (ce_q[m]),
      .we       (we_q[m]),
      .addr     (addr_q[m]),
      .wdata    ({4'd0, wdata_q}),
      .rdata    (rdata[m])
    );
  end

  // Read tags, aligned with the capture register
  always_ff @(posedge clk)
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[1:0], read_en};

  always_ff @(posedge clk) begin
    tag_macro[0]  <= read_macro;
    tag_macro[1]  <= tag_macro[0];
    tag_macro[2]  <= tag_macro[1];
    tag_pixels[0] <= read_pixels;
    tag_pixels[1] <= tag_pixels[0];
    tag_pixels[2] <= tag_pixels[1];
  end

  // Returned word
  always_comb
    case (tag_macro[2])
      3'd0:    data = rdata[0][59:0];
      3'd1:    data = rdata[1][59:0];
      3'd2:    data = rdata[2][59:0];
      3'd3:    data = rdata[3][59:0];
      default: data = rdata[4][59:0];
    endcase

  assign data_valid  = tag_valid[2];
  assign data_pixels = tag_pixels[2];

endmodule
