// Settles mutant 13 (rtl/dbf_input.sv:136, pad_active stuck at 0 in the logic of ev_extra).
// ev_extra is set only in the branch where pad_active is low, so the mutant differs from the design
// only in a cycle with pad_active high and the mode at MODE_DONE. A pad begins only in a cycle that
// leaves the mode active, and the pad step that ends a frame clears pad_active in the same edge that
// sets MODE_DONE, so we never see both after reset and the mutant's ev_extra equals the design's.
module dbf_input_props (
  input logic clk,
  input logic rst_n,
  input logic pad_active,
  input logic mode_done,
  input logic head_valid,
  input logic head_sof,
  input logic long_drop,
  input logic extra_seen,
  input logic ev_extra
);

  logic started = 1'b0;
  logic mutant_extra;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // ev_extra with the pad_active condition held low
  assign mutant_extra = head_valid && !head_sof && !long_drop && mode_done && !extra_seen;

  always_comb
    if (started) begin
      assert (!(pad_active && mode_done));
      assert (ev_extra == mutant_extra);
    end

endmodule

bind dbf_input dbf_input_props u_props (
  .clk        (clk),
  .rst_n      (rst_n),
  .pad_active (pad_active),
  .mode_done  (mode == MODE_DONE),
  .head_valid (head_valid),
  .head_sof   (head_sof),
  .long_drop  (long_drop),
  .extra_seen (extra_seen),
  .ev_extra   (ev_extra)
);
