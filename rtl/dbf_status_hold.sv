// Status word of the AXI read in flight. The word that read_word selects is taken from the core
// at every core edge where axi_clk falls, and read_word is set at least one such edge before the
// axi_clk edge that loads s_axi_rdata, so the read sees a word that its own edge never changes.
module dbf_status_hold
  import dbf_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_high,
  input  logic [9:0]  read_word,
  input  status_t     status,
  output logic [31:0] status_word
);

  logic [31:0] word;

  always_comb
    case (read_word)
      WORD_LOCK_STATUS:   word = {29'd0, status.search_busy, status.row_locked, status.col_locked};
      WORD_COL_GRID:      word = status.col_locked ? {16'd0, status.col_phase, status.col_pitch} : '0;
      WORD_ROW_GRID:      word = status.row_locked ? {16'd0, status.row_phase, status.row_pitch} : '0;
      WORD_MEASURED_SIZE: word = {4'd0, status.measured_lines, 4'd0, status.measured_width};
      WORD_SEARCH_CYCLES: word = {12'd0, status.search_cycles};
      default:            word = '0;
    endcase

  // No reset: the word follows the core within one axi_clk cycle, and every read waits for it.
  always_ff @(posedge core_clk)
    if (axi_high)
      status_word <= word;

endmodule
