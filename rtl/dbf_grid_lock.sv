// Lock state of one grid axis
//
// Each completed search hands over the winning pitch and phase with its
// strength and whether it beats the locked score by HYST_MARGIN. A candidate
// locks after winning LOCK_COUNT searches in a row, and a locked grid is
// dropped after UNLOCK_COUNT weak searches. The pitch and phase registers are
// cleared on unlock, so the grid output reads zero whenever the axis is off.
module dbf_grid_lock (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          lock_count,
  input  logic [3:0]          unlock_count,
  input  logic                update,
  input  logic                strong_grid,
  input  logic [7:0]          pitch,
  input  logic [7:0]          phase,
  input  logic                beats_locked,
  output logic                locked,
  output dbf_pkg::grid_t      grid,
  output logic                changed
);

  logic [7:0] lock_pitch;
  logic [7:0] lock_phase;
  logic [7:0] cand_pitch;
  logic [7:0] cand_phase;
  logic [3:0] cand_count;
  logic [3:0] weak_count;

  logic       same_as_cand;
  logic       accept;
  logic [3:0] cand_next;
  logic [3:0] weak_next;

  // Decision terms. The counts after an increment are never zero, so a
  // count setting of 0 acts as 1 without a separate clamp. A result equal
  // to the locked grid scores exactly the locked score, fails the margin
  // and so clears the candidate like any rejected result. A smaller pitch
  // needs no score test, because the search only lets it win with
  // score + (score >> HARMONIC_MARGIN) at least the locked score.
  assign same_as_cand  = (cand_count != 4'd0) && (pitch == cand_pitch) && (phase == cand_phase);
  assign accept        = !locked || beats_locked || (pitch < lock_pitch);
  assign cand_next     = same_as_cand ? cand_count + 4'd1 : 4'd1;
  assign weak_next     = weak_count + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      lock_pitch <= 8'd0;
      lock_phase <= 8'd0;
      cand_pitch <= 8'd0;
      cand_phase <= 8'd0;
      cand_count <= 4'd0;
      weak_count <= 4'd0;
      changed    <= 1'b0;
    end else begin
      changed <= 1'b0;
      if (update) begin
        if (!strong_grid) begin
          cand_count <= 4'd0;
          if (locked) begin
            if (weak_next >= unlock_count) begin
              locked     <= 1'b0;
              lock_pitch <= 8'd0;
              lock_phase <= 8'd0;
              weak_count <= 4'd0;
              changed    <= 1'b1;
            end else begin
              weak_count <= weak_next;
            end
          end
        end else begin
          weak_count <= 4'd0;
          if (accept) begin
            cand_pitch <= pitch;
            cand_phase <= phase;
            if (cand_next >= lock_count) begin
              locked     <= 1'b1;
              lock_pitch <= pitch;
              lock_phase <= phase;
              cand_count <= 4'd0;
              changed    <= 1'b1;
            end else begin
              cand_count <= cand_next;
            end
          end else begin
            cand_count <= 4'd0;
          end
        end
      end
    end
  end

  assign grid.enable = locked;
  assign grid.pitch  = lock_pitch;
  assign grid.phase  = lock_phase;

endmodule
