// AXI4-Lite slave for the register file. Each channel takes one transaction at a time:
// address and data are registered first and the write is applied once both are held,
// in whichever order they came. A read waits one cycle when a write is applied in the
// same cycle, so it returns the new value. Every ready and valid comes from a flop.
module dbf_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // byte offset bits [1:0] of both addresses are not decoded, wstrb selects the bytes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_valid,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data
);

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;
  logic ar_held_next;
  logic r_valid_next;
  logic read_valid;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign b_take  = s_axi_bvalid && s_axi_bready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign r_take  = s_axi_rvalid && s_axi_rready;

  assign write_valid = aw_held && w_held;
  assign read_valid  = ar_held && !write_valid;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write channels
  assign aw_held_next = aw_take || (aw_held && !write_valid);
  assign w_held_next  = w_take || (w_held && !write_valid);
  assign b_valid_next = write_valid || (s_axi_bvalid && !b_take);

  always_ff @(posedge clk)
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= !aw_held_next && !b_valid_next;
      s_axi_wready  <= !w_held_next && !b_valid_next;
      s_axi_bvalid  <= b_valid_next;
    end

  always_ff @(posedge clk) begin
    if (aw_take)
      write_word <= s_axi_awaddr[11:2];
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // read channels
  assign ar_held_next = ar_take || (ar_held && !read_valid);
  assign r_valid_next = read_valid || (s_axi_rvalid && !r_take);

  always_ff @(posedge clk)
    if (!rst_n) begin
      ar_held       <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
    end else begin
      ar_held       <= ar_held_next;
      s_axi_arready <= !ar_held_next && !r_valid_next;
      s_axi_rvalid  <= r_valid_next;
      if (read_valid)
        s_axi_rdata <= read_data;
    end

  always_ff @(posedge clk)
    if (ar_take)
      read_word <= s_axi_araddr[11:2];

endmodule
