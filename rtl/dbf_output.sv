// Output FIFO at the east edge: the output register and 23 entries behind it
module dbf_output
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_valid,
  input  logic        win_last,
  input  logic        filter_valid,
  input  logic        filter_sof,
  input  logic        filter_eol,
  input  logic [39:0] filter_data,
  output logic [39:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [4:0]  fifo_count,
  output logic [4:0]  pipe_count,
  output logic        frame_done
);

  localparam int SLOTS = FIFO_DEPTH - 1;

  logic [41:0] store [SLOTS];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [4:0]  stored;
  logic        out_take;
  logic        out_free;
  logic        from_store;
  logic        bypass;
  logic        to_store;
  logic        last_pending;
  logic        last_written;

  assign out_take   = out_valid && out_ready;
  assign out_free   = !out_valid || out_take;
  assign from_store = out_free && stored != 5'd0;
  assign bypass     = out_free && stored == 5'd0 && filter_valid;
  assign to_store   = filter_valid && !bypass;

  // Output registers
  always_ff @(posedge clk)
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= from_store || filter_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else if (from_store) begin
      out_sof <= store[read_ptr][41];
      out_eol <= store[read_ptr][40];
    end else if (bypass) begin
      out_sof <= filter_sof;
      out_eol <= filter_eol;
    end

  always_ff @(posedge clk)
    if (from_store)
      out_data <= store[read_ptr][39:0];
    else if (bypass)
      out_data <= filter_data;

  // Entries behind the output register
  always_ff @(posedge clk)
    if (to_store)
      store[write_ptr] <= {filter_sof, filter_eol, filter_data};

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr  <= 5'd0;
      stored    <= 5'd0;
    end else begin
      if (to_store)
        write_ptr <= (write_ptr == 5'(SLOTS - 1)) ? 5'd0 : write_ptr + 5'd1;
      if (from_store)
        read_ptr <= (read_ptr == 5'(SLOTS - 1)) ? 5'd0 : read_ptr + 5'd1;
      stored <= stored + {4'd0, to_store} - {4'd0, from_store};
    end

  // Occupancy for the input credit: pairs in the FIFO, and window steps not yet written into it
  always_ff @(posedge clk)
    if (!rst_n) begin
      fifo_count <= 5'd0;
      pipe_count <= 5'd0;
    end else begin
      fifo_count <= fifo_count + {4'd0, filter_valid} - {4'd0, out_take};
      pipe_count <= pipe_count + {4'd0, win_valid} - {4'd0, filter_valid};
    end

  // Frame done when the step that closed the frame is written. No step of the next frame enters
  // before the pipeline is empty, so that is the write that empties it.
  assign last_written = filter_valid && last_pending && pipe_count == 5'd1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      last_pending <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      if (win_valid && win_last)
        last_pending <= 1'b1;
      else if (last_written)
        last_pending <= 1'b0;
      frame_done <= last_written;
    end

endmodule
