// Shared types and sizes
package dbf_pkg;

  localparam int PIX_W       = 10;
  localparam int MAX_WIDTH   = 3840;
  localparam int MAX_HEIGHT  = 2160;
  localparam int SIGMA_COLS  = 3;
  localparam int FIFO_DEPTH  = 24;

  // Settings loaded by the core at in_sof
  typedef struct packed {
    logic        deblock_en;
    logic        dering_en;
    logic        bypass;
    logic        search_en;
    logic [11:0] width;
    logic [11:0] height;
    logic [9:0]  det_thr;
    logic [9:0]  edge_thr;
    logic [63:0] strength_y;
    logic [63:0] strength_c;
    logic [9:0]  sigma;
    logic [9:0]  dr_edge_thr;
    logic [7:0]  search_min;
    logic [7:0]  search_max;
    logic [3:0]  search_frames;
    logic [3:0]  harmonic_margin;
    logic [3:0]  hyst_margin;
    logic [3:0]  lock_count;
    logic [3:0]  unlock_count;
    logic [7:0]  strength_ratio;
    logic        man_col_en;
    logic [7:0]  man_col_pitch;
    logic [7:0]  man_col_phase;
    logic        man_row_en;
    logic [7:0]  man_row_pitch;
    logic [7:0]  man_row_phase;
  } settings_t;

  localparam settings_t SETTINGS_DEFAULT = '{
    deblock_en:      1'b1,
    dering_en:       1'b1,
    bypass:          1'b0,
    search_en:       1'b1,
    width:           12'd3840,
    height:          12'd2160,
    det_thr:         10'd4,
    edge_thr:        10'd160,
    strength_y:      64'h66655443_32211000,
    strength_c:      64'h44433322_21111000,
    sigma:           10'd24,
    dr_edge_thr:     10'd96,
    search_min:      8'd48,
    search_max:      8'd192,
    search_frames:   4'd1,
    harmonic_margin: 4'd4,
    hyst_margin:     4'd3,
    lock_count:      4'd2,
    unlock_count:    4'd3,
    strength_ratio:  8'd16,
    man_col_en:      1'b0,
    man_col_pitch:   8'd64,
    man_col_phase:   8'd0,
    man_row_en:      1'b0,
    man_row_pitch:   8'd64,
    man_row_phase:   8'd0
  };

  // Grid of one axis as used by a frame
  typedef struct packed {
    logic       enable;
    logic [7:0] pitch;
    logic [7:0] phase;
  } grid_t;

  // Core status seen by the register file
  typedef struct packed {
    logic        col_locked;
    logic        row_locked;
    logic        search_busy;
    logic [7:0]  col_pitch;
    logic [7:0]  col_phase;
    logic [7:0]  row_pitch;
    logic [7:0]  row_phase;
    logic [11:0] measured_width;
    logic [11:0] measured_lines;
    logic [19:0] search_cycles;
  } status_t;

  // Core events, one-cycle pulses on core_clk before stretching
  typedef struct packed {
    logic frame_done;
    logic search_done;
    logic search_abort;
    logic lock_change;
    logic short_line;
    logic long_line;
    logic early_sof;
    logic extra_lines;
  } events_t;

  // register map, word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_UPDATE        = 10'h002;
  localparam logic [9:0] WORD_FRAME_SIZE    = 10'h003;
  localparam logic [9:0] WORD_DETECT        = 10'h004;
  localparam logic [9:0] WORD_STRENGTH_Y0   = 10'h005;
  localparam logic [9:0] WORD_STRENGTH_Y1   = 10'h006;
  localparam logic [9:0] WORD_STRENGTH_C0   = 10'h007;
  localparam logic [9:0] WORD_STRENGTH_C1   = 10'h008;
  localparam logic [9:0] WORD_DERING        = 10'h009;
  localparam logic [9:0] WORD_SEARCH_RANGE  = 10'h00A;
  localparam logic [9:0] WORD_SEARCH_CTRL   = 10'h00B;
  localparam logic [9:0] WORD_MANUAL_COL    = 10'h00C;
  localparam logic [9:0] WORD_MANUAL_ROW    = 10'h00D;
  localparam logic [9:0] WORD_LOCK_STATUS   = 10'h010;
  localparam logic [9:0] WORD_COL_GRID      = 10'h011;
  localparam logic [9:0] WORD_ROW_GRID      = 10'h012;
  localparam logic [9:0] WORD_MEASURED_SIZE = 10'h013;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h014;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h015;
  localparam logic [9:0] WORD_GEOM_STATUS   = 10'h016;
  localparam logic [9:0] WORD_SEARCH_CYCLES = 10'h017;

endpackage
