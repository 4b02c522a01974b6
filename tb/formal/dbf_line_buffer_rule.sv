// Environment of the line buffer in the mutant 20 proof
// A read names one of the five macros, and a macro is never read and written in one cycle.
// dbf_line_reader_props.sv proves both at the reader, which drives the read and write enables.
module dbf_line_buffer_rule (
  input logic       read_en,
  input logic [2:0] read_macro,
  input logic       write_en,
  input logic [2:0] write_macro
);

  always_comb
    if (read_en) begin
      assume (read_macro <= 3'd4);
      assume (!(write_en && read_macro == write_macro));
    end

endmodule

bind dbf_line_buffer dbf_line_buffer_rule u_rule (
  .read_en     (read_en),
  .read_macro  (read_macro),
  .write_en    (write_en),
  .write_macro (write_macro)
);
