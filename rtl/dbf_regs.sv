// Register file on axi_clk. Software writes the shadowed settings and then UPDATE, and
// the core copies them at the next in_sof (dbf_core_settings), so a frame never sees a
// half-written set. Status reads return status_word, which the core side takes for the
// address in read_word (dbf_status_hold).
module dbf_regs
  import dbf_pkg::*;
(
  input  logic        axi_clk,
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

  output logic [9:0]  read_word,
  input  logic [31:0] status_word,
  input  events_t     events_held,
  input  logic        load_done_held,
  output logic        irq,
  output settings_t   reg_settings,
  output logic        update_pending,
  output logic        regs_dirty
);

  localparam logic [31:0] ID_VALUE = 32'h4442_4602;

  logic        write_valid;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_mask;
  logic [31:0] read_data;

  settings_t   settings;
  settings_t   settings_next;
  logic [31:0] old_word;
  logic [31:0] merged;
  logic        shadow_write;
  logic        update_write;
  logic [5:0]  irq_status;
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_enable_next;
  logic [3:0]  geom_status;
  logic [3:0]  geom_status_next;
  logic [3:0]  geom_set;
  logic [3:0]  geom_clear;

  logic [31:0] ctrl_word;
  logic [31:0] frame_size_word;
  logic [31:0] detect_word;
  logic [31:0] dering_word;
  logic [31:0] search_range_word;
  logic [31:0] search_ctrl_word;
  logic [31:0] manual_col_word;
  logic [31:0] manual_row_word;

  dbf_axi_slave u_slave (
    .clk           (axi_clk),
    .rst_n         (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .read_word     (read_word),
    .read_data     (read_data)
  );

  // shadowed registers as words
  assign ctrl_word         = {28'd0, settings.search_en, settings.bypass, settings.dering_en, settings.deblock_en};
  assign frame_size_word   = {4'd0, settings.height, 4'd0, settings.width};
  assign detect_word       = {6'd0, settings.edge_thr, 6'd0, settings.det_thr};
  assign dering_word       = {6'd0, settings.dr_edge_thr, 6'd0, settings.sigma};
  assign search_range_word = {8'd0, settings.search_max, 8'd0, settings.search_min};
  assign search_ctrl_word  = {4'd0, settings.strength_ratio, settings.unlock_count, settings.lock_count,
                              settings.hyst_margin, settings.harmonic_margin, settings.search_frames};
  assign manual_col_word   = {8'd0, settings.man_col_phase, settings.man_col_pitch, 7'd0, settings.man_col_en};
  assign manual_row_word   = {8'd0, settings.man_row_phase, settings.man_row_pitch, 7'd0, settings.man_row_en};

  // shadowed writes
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  always_comb
    case (write_word)
      WORD_CTRL:         old_word = ctrl_word;
      WORD_FRAME_SIZE:   old_word = frame_size_word;
      WORD_DETECT:       old_word = detect_word;
      WORD_STRENGTH_Y0:  old_word = settings.strength_y[31:0];
      WORD_STRENGTH_Y1:  old_word = settings.strength_y[63:32];
      WORD_STRENGTH_C0:  old_word = settings.strength_c[31:0];
      WORD_STRENGTH_C1:  old_word = settings.strength_c[63:32];
      WORD_DERING:       old_word = dering_word;
      WORD_SEARCH_RANGE: old_word = search_range_word;
      WORD_SEARCH_CTRL:  old_word = search_ctrl_word;
      WORD_MANUAL_COL:   old_word = manual_col_word;
      WORD_MANUAL_ROW:   old_word = manual_row_word;
      default:           old_word = '0;
    endcase

  assign merged = (old_word & ~write_mask) | (write_data & write_mask);

  always_comb begin
    settings_next = settings;

    if (write_valid) begin
      case (write_word)
        WORD_CTRL: begin
          settings_next.deblock_en = merged[0];
          settings_next.dering_en  = merged[1];
          settings_next.bypass     = merged[2];
          settings_next.search_en  = merged[3];
        end
        WORD_FRAME_SIZE: begin
          settings_next.width  = merged[11:0];
          settings_next.height = merged[27:16];
        end
        WORD_DETECT: begin
          settings_next.det_thr  = merged[9:0];
          settings_next.edge_thr = merged[25:16];
        end
        WORD_STRENGTH_Y0:
          settings_next.strength_y[31:0] = merged;
        WORD_STRENGTH_Y1:
          settings_next.strength_y[63:32] = merged;
        WORD_STRENGTH_C0:
          settings_next.strength_c[31:0] = merged;
        WORD_STRENGTH_C1:
          settings_next.strength_c[63:32] = merged;
        WORD_DERING: begin
          settings_next.sigma       = merged[9:0];
          settings_next.dr_edge_thr = merged[25:16];
        end
        WORD_SEARCH_RANGE: begin
          settings_next.search_min = merged[7:0];
          settings_next.search_max = merged[23:16];
        end
        WORD_SEARCH_CTRL: begin
          settings_next.search_frames   = merged[3:0];
          settings_next.harmonic_margin = merged[7:4];
          settings_next.hyst_margin     = merged[11:8];
          settings_next.lock_count      = merged[15:12];
          settings_next.unlock_count    = merged[19:16];
          settings_next.strength_ratio  = merged[27:20];
        end
        WORD_MANUAL_COL: begin
          settings_next.man_col_en    = merged[0];
          settings_next.man_col_pitch = merged[15:8];
          settings_next.man_col_phase = merged[23:16];
        end
        WORD_MANUAL_ROW: begin
          settings_next.man_row_en    = merged[0];
          settings_next.man_row_pitch = merged[15:8];
          settings_next.man_row_phase = merged[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // update handshake
  assign shadow_write = write_valid && (write_word inside {WORD_CTRL, WORD_FRAME_SIZE, WORD_DETECT,
                                                           WORD_STRENGTH_Y0, WORD_STRENGTH_Y1,
                                                           WORD_STRENGTH_C0, WORD_STRENGTH_C1,
                                                           WORD_DERING, WORD_SEARCH_RANGE,
                                                           WORD_SEARCH_CTRL, WORD_MANUAL_COL,
                                                           WORD_MANUAL_ROW});
  assign update_write = write_valid && write_word == WORD_UPDATE && write_strb[0] && write_data[0];

  always_ff @(posedge axi_clk)
    if (!s_axi_aresetn) begin
      settings       <= SETTINGS_DEFAULT;
      update_pending <= 1'b1;
      regs_dirty     <= 1'b0;
    end else begin
      settings <= settings_next;

      if (update_write)
        update_pending <= 1'b1;
      else if (shadow_write || load_done_held)
        update_pending <= 1'b0;

      if (update_write)
        regs_dirty <= 1'b0;
      else if (shadow_write)
        regs_dirty <= 1'b1;
    end

  assign reg_settings = settings;

  // interrupt and geometry status, a set wins over a clear in the same cycle
  assign irq_set = {load_done_held,
                    events_held.short_line || events_held.long_line || events_held.early_sof ||
                      events_held.extra_lines,
                    events_held.lock_change,
                    events_held.search_abort,
                    events_held.search_done,
                    events_held.frame_done};
  assign geom_set = {events_held.extra_lines, events_held.early_sof, events_held.long_line,
                     events_held.short_line};

  assign irq_clear  = (write_valid && write_word == WORD_IRQ_STATUS) ? write_data[5:0] & {6{write_strb[0]}} : '0;
  assign geom_clear = (write_valid && write_word == WORD_GEOM_STATUS) ? write_data[3:0] & {4{write_strb[0]}} : '0;

  assign irq_status_next  = (irq_status & ~irq_clear) | irq_set;
  assign geom_status_next = (geom_status & ~geom_clear) | geom_set;
  assign irq_enable_next  = (write_valid && write_word == WORD_IRQ_ENABLE && write_strb[0]) ? write_data[5:0]
                                                                                          : irq_enable;

  // irq follows the registers in the same cycle
  always_ff @(posedge axi_clk)
    if (!s_axi_aresetn) begin
      irq_status  <= '0;
      geom_status <= '0;
      irq_enable  <= '0;
      irq         <= 1'b0;
    end else begin
      irq_status  <= irq_status_next;
      geom_status <= geom_status_next;
      irq_enable  <= irq_enable_next;
      irq         <= |(irq_status_next & irq_enable_next);
    end

  // read mux
  always_comb
    case (read_word)
      WORD_ID:            read_data = ID_VALUE;
      WORD_CTRL:          read_data = ctrl_word;
      WORD_UPDATE:        read_data = {31'd0, update_pending};
      WORD_FRAME_SIZE:    read_data = frame_size_word;
      WORD_DETECT:        read_data = detect_word;
      WORD_STRENGTH_Y0:   read_data = settings.strength_y[31:0];
      WORD_STRENGTH_Y1:   read_data = settings.strength_y[63:32];
      WORD_STRENGTH_C0:   read_data = settings.strength_c[31:0];
      WORD_STRENGTH_C1:   read_data = settings.strength_c[63:32];
      WORD_DERING:        read_data = dering_word;
      WORD_SEARCH_RANGE:  read_data = search_range_word;
      WORD_SEARCH_CTRL:   read_data = search_ctrl_word;
      WORD_MANUAL_COL:    read_data = manual_col_word;
      WORD_MANUAL_ROW:    read_data = manual_row_word;
      WORD_LOCK_STATUS:   read_data = status_word;
      WORD_COL_GRID:      read_data = status_word;
      WORD_ROW_GRID:      read_data = status_word;
      WORD_MEASURED_SIZE: read_data = status_word;
      WORD_IRQ_STATUS:    read_data = {26'd0, irq_status};
      WORD_IRQ_ENABLE:    read_data = {26'd0, irq_enable};
      WORD_GEOM_STATUS:   read_data = {28'd0, geom_status};
      WORD_SEARCH_CYCLES: read_data = status_word;
      default:            read_data = '0;
    endcase

endmodule
