// Solapur-DBF top level
module dbf
  import dbf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [39:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [39:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  output logic        axi_clk_out,

  /* verilator lint_off UNUSEDSIGNAL */
  // Scan is stitched after the floorplan.
  input  logic [15:0] scan_in,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        test_mode
);

  // Clocks and settings
  logic        axi_clk;
  logic        axi_high;
  settings_t   reg_settings;
  settings_t   settings;
  logic        update_pending;
  logic        regs_dirty;
  logic        load_done_held;
  status_t     status;
  logic [9:0]  read_word;
  logic [31:0] status_word;
  events_t     events;
  events_t     events_held;

  // Input stage
  logic        frame_load;
  logic        frame_start;
  logic [10:0] geom_last_pair;
  logic [11:0] geom_width;
  logic [11:0] geom_height;
  logic [11:0] geom_last_row;
  logic        room;
  logic        pair_valid;
  logic [39:0] pair_data;
  logic [10:0] pair_x;
  logic [11:0] pair_row;
  logic        pair_row_last;
  logic        pair_prefetch;
  logic        pair_load;
  logic        pair_shift;
  logic        frame_end;
  logic [11:0] end_row;
  logic        short_line;
  logic        long_line;
  logic        early_sof;
  logic        extra_lines;
  logic [11:0] measured_width;
  logic [11:0] measured_lines;

  // Window stream
  logic                 win_valid;
  logic                 win_first;
  logic                 win_last;
  logic                 win_sol;
  logic                 win_eol;
  logic [10:0]          win_x;
  logic [11:0]          win_y;
  logic [4:0][5:0][9:0] win_luma;
  logic [4:0][4:0][9:0] win_cb;
  logic [4:0][4:0][9:0] win_cr;
  logic                 window_idle;
  logic [1:0]           owed;

  // Grid and filter
  logic [3:0]  col_mark;
  logic [1:0]  row_mark;
  logic        col_locked;
  logic        row_locked;
  /* verilator lint_off UNUSEDSIGNAL */
  // The grid enable repeats the lock bit, which status takes directly.
  grid_t       col_grid;
  grid_t       row_grid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        search_busy;
  logic [19:0] search_cycles;
  logic        search_done;
  logic        search_abort;
  logic        lock_change;
  logic        filter_valid;
  logic        filter_sof;
  logic        filter_eol;
  logic [39:0] filter_data;

  // Output stage
  logic [4:0] fifo_count;
  logic [4:0] pipe_count;
  logic       frame_done;

  assign axi_clk_out = axi_clk;
  assign scan_out    = 16'd0;

  dbf_clock_div u_clock_div (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk),
    .axi_high   (axi_high)
  );

  dbf_regs u_regs (
    .axi_clk        (axi_clk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .read_word      (read_word),
    .status_word    (status_word),
    .events_held    (events_held),
    .load_done_held (load_done_held),
    .irq            (irq),
    .reg_settings   (reg_settings),
    .update_pending (update_pending),
    .regs_dirty     (regs_dirty)
  );

  dbf_core_settings u_core_settings (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_high       (axi_high),
    .frame_load     (frame_load),
    .reg_settings   (reg_settings),
    .update_pending (update_pending),
    .regs_dirty     (regs_dirty),
    .settings       (settings),
    .load_done_held (load_done_held)
  );

  // Status and events
  assign status.col_locked     = col_locked;
  assign status.row_locked     = row_locked;
  assign status.search_busy    = search_busy;
  assign status.col_pitch      = col_grid.pitch;
  assign status.col_phase      = col_grid.phase;
  assign status.row_pitch      = row_grid.pitch;
  assign status.row_phase      = row_grid.phase;
  assign status.measured_width = measured_width;
  assign status.measured_lines = measured_lines;
  assign status.search_cycles  = search_cycles;

  assign events.frame_done   = frame_done;
  assign events.search_done  = search_done;
  assign events.search_abort = search_abort;
  assign events.lock_change  = lock_change;
  assign events.short_line   = short_line;
  assign events.long_line    = long_line;
  assign events.early_sof    = early_sof;
  assign events.extra_lines  = extra_lines;

  dbf_event_hold u_event_hold (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_high    (axi_high),
    .events      (events),
    .events_held (events_held)
  );

  dbf_status_hold u_status_hold (
    .core_clk    (core_clk),
    .axi_high    (axi_high),
    .read_word   (read_word),
    .status      (status),
    .status_word (status_word)
  );

  // The registers that axi_clk reads from the core hold at every core edge that raises axi_clk.
  // Simulation checks: the formal front end takes no implication
`ifndef SYNTHESIS
  a_crossing_stable : assert property (@(posedge core_clk) disable iff (test_mode)
    $rose(axi_clk) |-> $stable({events_held, load_done_held, status_word}));
`endif

  // Pixel path
  dbf_input u_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_data        (in_data),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .set_width      (settings.width),
    .set_height     (settings.height),
    .fifo_count     (fifo_count),
    .pipe_count     (pipe_count),
    .win_valid      (win_valid),
    .owed           (owed),
    .window_idle    (window_idle),
    .frame_load     (frame_load),
    .frame_start    (frame_start),
    .geom_last_pair (geom_last_pair),
    .geom_width     (geom_width),
    .geom_height    (geom_height),
    .geom_last_row  (geom_last_row),
    .room           (room),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_x         (pair_x),
    .pair_row       (pair_row),
    .pair_row_last  (pair_row_last),
    .pair_prefetch  (pair_prefetch),
    .pair_load      (pair_load),
    .pair_shift     (pair_shift),
    .frame_end      (frame_end),
    .end_row        (end_row),
    .short_line     (short_line),
    .long_line      (long_line),
    .early_sof      (early_sof),
    .extra_lines    (extra_lines),
    .measured_width (measured_width),
    .measured_lines (measured_lines)
  );

  dbf_window u_window (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .frame_load     (frame_load),
    .frame_start    (frame_start),
    .geom_last_pair (geom_last_pair),
    .geom_width     (geom_width),
    .geom_height    (geom_height),
    .geom_last_row  (geom_last_row),
    .room           (room),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_x         (pair_x),
    .pair_row       (pair_row),
    .pair_row_last  (pair_row_last),
    .pair_prefetch  (pair_prefetch),
    .pair_load      (pair_load),
    .pair_shift     (pair_shift),
    .frame_end      (frame_end),
    .end_row        (end_row),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_sol        (win_sol),
    .win_eol        (win_eol),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_luma       (win_luma),
    .win_cb         (win_cb),
    .win_cr         (win_cr),
    .idle           (window_idle),
    .owed           (owed)
  );

  dbf_grid u_grid (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .settings      (settings),
    .frame_load    (frame_load),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_last      (win_last),
    .win_sol       (win_sol),
    .win_eol       (win_eol),
    .win_x         (win_x),
    .win_y         (win_y),
    .win_luma      (win_luma),
    .col_mark      (col_mark),
    .row_mark      (row_mark),
    .col_locked    (col_locked),
    .row_locked    (row_locked),
    .col_grid      (col_grid),
    .row_grid      (row_grid),
    .search_busy   (search_busy),
    .search_cycles (search_cycles),
    .search_done   (search_done),
    .search_abort  (search_abort),
    .lock_change   (lock_change)
  );

  dbf_filter u_filter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .settings  (settings),
    .win_valid (win_valid),
    .win_first (win_first),
    .win_eol   (win_eol),
    .win_luma  (win_luma),
    .win_cb    (win_cb),
    .win_cr    (win_cr),
    .col_mark  (col_mark),
    .row_mark  (row_mark),
    .out_valid (filter_valid),
    .out_sof   (filter_sof),
    .out_eol   (filter_eol),
    .out_data  (filter_data)
  );

  dbf_output u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid),
    .win_last     (win_last),
    .filter_valid (filter_valid),
    .filter_sof   (filter_sof),
    .filter_eol   (filter_eol),
    .filter_data  (filter_data),
    .out_data     (out_data),
    .out_sof      (out_sof),
    .out_eol      (out_eol),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .fifo_count   (fifo_count),
    .pipe_count   (pipe_count),
    .frame_done   (frame_done)
  );

endmodule
