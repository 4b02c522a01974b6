// Proves the environment rule of the mutant 20 proof at the reader that drives the line buffer.
// A read names one of the five macros, because the word position starts at macro 0 in the cycle
// that sets running and wraps after macro 4. A read gives way to a write of the same macro, so a
// macro is never read and written in one cycle. The write enable is a free input here.
module dbf_line_reader_props (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic [2:0] macro,
  input logic       read_en,
  input logic [2:0] read_macro,
  input logic       write_en,
  input logic [2:0] write_macro
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started) begin
      assert (!running || macro <= 3'd4);
      if (read_en) begin
        assert (read_macro <= 3'd4);
        assert (!(write_en && read_macro == write_macro));
      end
    end

endmodule

bind dbf_line_reader dbf_line_reader_props u_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .running     (running),
  .macro       (macro),
  .read_en     (u_buffer.read_en),
  .read_macro  (u_buffer.read_macro),
  .write_en    (u_buffer.write_en),
  .write_macro (u_buffer.write_macro)
);
