// Core events for the AXI clock. Every event reaches events_held at a core edge where axi_clk
// falls, so the next axi_clk edge takes it, exactly once and in simulation as on silicon. An
// event at an edge that raises axi_clk waits in events_owed for the next falling edge.
module dbf_event_hold
  import dbf_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    axi_high,
  input  events_t events,
  output events_t events_held
);

  events_t events_owed;

  always_ff @(posedge core_clk)
    if (!core_rst_n || axi_high)
      events_owed <= '0;
    else
      events_owed <= events_owed | events;

  // A core reset clears events_held at a falling edge too, and drops the events not yet handed over.
  always_ff @(posedge core_clk)
    if (axi_high)
      events_held <= core_rst_n ? events | events_owed : '0;

endmodule
