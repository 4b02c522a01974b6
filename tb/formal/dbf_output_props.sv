// Settles the synthesis warning on the read store[read_ptr] in dbf_output.sv. Five-bit pointers
// name the 23 entries, so the read could pass the end of the array, where simulation gives x and
// the netlist any value. Reset clears both pointers and each wraps from 22 to 0, so we check that
// neither names an entry past the end from the first edge after reset, whatever the inputs.
module dbf_output_props
  import dbf_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] write_ptr,
  input logic [4:0] read_ptr
);

  localparam int SLOTS = FIFO_DEPTH - 1;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started) begin
      assert (read_ptr < 5'(SLOTS));
      assert (write_ptr < 5'(SLOTS));
    end

endmodule

bind dbf_output dbf_output_props u_props (
  .clk       (clk),
  .rst_n     (rst_n),
  .write_ptr (write_ptr),
  .read_ptr  (read_ptr)
);
