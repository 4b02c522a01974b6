// Grid-phase generator of one axis.
// The accumulator holds (8 * position - phase) mod pitch, in eighths of a pixel, for the pair or
// row that the window shows. It is loaded with the frame's grid, restarted at every line on the
// column axis and advanced by STEP, so each mark is a compare against a registered limit.
// Mark j is set when the boundary j pixels further on lies on the grid (columns 2p to 2p+3, or
// rows y and y+1).
module dbf_grid_phase #(
  parameter int STEP  = 16,
  parameter int MARKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  dbf_pkg::grid_t   grid,
  input  logic             restart,
  input  logic             advance,
  output logic [MARKS-1:0] mark
);

  logic       enable;
  logic [7:0] pitch;
  logic [7:0] start;
  logic [7:0] start_next;
  logic [7:0] acc;
  logic [7:0] acc_step;
  logic [7:0] acc_wrap;
  logic [7:0] limit [1:MARKS-1];

  // frame grid
  assign start_next = (grid.phase == 8'd0) ? 8'd0 : grid.pitch - grid.phase;

  always_ff @(posedge clk)
    if (!rst_n)
      enable <= 1'b0;
    else if (load)
      enable <= grid.enable;

  always_ff @(posedge clk)
    if (load) begin
      pitch <= grid.pitch;
      start <= start_next;
    end

  for (genvar j = 1; j < MARKS; j++) begin : g_limit
    always_ff @(posedge clk)
      if (load)
        limit[j] <= grid.pitch - 8'(8 * j);
  end

  // accumulator
  assign acc_step = acc + 8'(STEP);
  assign acc_wrap = acc_step - pitch;

  always_ff @(posedge clk)
    if (!rst_n)
      acc <= 8'd0;
    else if (load)
      acc <= start_next;
    else if (restart)
      acc <= start;
    else if (advance && enable)
      acc <= (acc_step >= pitch) ? acc_wrap : acc_step;

  // marks
  assign mark[0] = enable && acc < 8'd8;

  if (MARKS > 1) begin : g_mark_1
    assign mark[1] = enable && acc >= limit[1];
  end

  for (genvar j = 2; j < MARKS; j++) begin : g_mark
    assign mark[j] = enable && acc >= limit[j] && acc < limit[j-1];
  end

endmodule
