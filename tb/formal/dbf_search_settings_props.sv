// Settings seen by the grid search: still from one busy cycle to the next, frame size clamped
module dbf_search_settings_props
  import dbf_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        frame_load,
  input settings_t   settings,
  input settings_t   search_settings,
  input settings_t   live_settings,
  input logic [11:0] held_width,
  input logic [11:0] held_height,
  input logic [11:0] search_width,
  input logic [11:0] search_height,
  input logic [2:0]  grid_state,
  input logic        start,
  input logic        busy,
  input logic        done,
  input logic        aborted
);

  localparam logic [2:0] ACCUM  = 3'd3;
  localparam logic [2:0] SEARCH = 3'd4;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  logic      was_busy;
  settings_t last_settings;

  always_ff @(posedge clk) begin
    was_busy      <= busy;
    last_settings <= search_settings;
  end

  always_comb
    if (started) begin
      // Wiring
      assert (search_settings == settings);
      assert (search_width == settings.width && search_height == settings.height);

      // The core's settings are clamped, and so is the grid's copy of a frame being searched
      assert (live_settings.width >= 12'd16 && live_settings.width <= 12'(MAX_WIDTH));
      assert (live_settings.height >= 12'd8 && live_settings.height <= 12'(MAX_HEIGHT));
      if (grid_state == ACCUM || grid_state == SEARCH) begin
        assert (held_width >= 12'd16 && held_width <= 12'(MAX_WIDTH));
        assert (held_height >= 12'd8 && held_height <= 12'(MAX_HEIGHT));
      end

      // Clamped frame size while the engine reads it. Outside a search the grid's copy can hold
      // one cycle of its value from before a reset.
      if (start || busy) begin
        assert (search_width >= 12'd16 && search_width <= 12'(MAX_WIDTH));
        assert (search_height >= 12'd8 && search_height <= 12'(MAX_HEIGHT));
      end

      // A busy engine belongs to a search that the next frame_load aborts
      if (busy)
        assert (grid_state == SEARCH && !done && !aborted);
      if (start)
        assert (grid_state == SEARCH && !busy && !done && !aborted);
      if (done || aborted)
        assert (!busy);

      // The guarantee that the harmonic proof assumes
      if (busy && was_busy)
        assert (search_settings == last_settings);
    end

endmodule

bind dbf dbf_search_settings_props u_search_settings_props (
  .clk             (core_clk),
  .rst_n           (core_rst_n),
  .frame_load      (frame_load),
  .settings        (u_grid.search_settings),
  .live_settings   (settings),
  .held_width      (u_grid.held.width),
  .held_height     (u_grid.held.height),
  .search_settings (u_grid.u_search.settings),
  .search_width    (u_grid.u_search.width),
  .search_height   (u_grid.u_search.height),
  .grid_state      (u_grid.state),
  .start           (u_grid.start),
  .busy            (u_grid.u_search.busy),
  .done            (u_grid.u_search.done),
  .aborted         (u_grid.u_search.aborted)
);
