// Stretches each core event to two core cycles for the AXI clock
module dbf_event_hold
  import dbf_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  events_t events,
  output events_t events_held
);

  events_t events_first;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      events_first <= '0;
      events_held  <= '0;
    end else begin
      events_first <= events;
      events_held  <= events | events_first;
    end

endmodule
