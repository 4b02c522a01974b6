// Input stage at the west edge.
// Every port goes straight into the port register, and a skid register behind it keeps the pair
// taken in the cycle where in_ready falls. The repair logic turns the stream into the programmed
// frame (short lines padded, long and extra lines cut, early frames ended) and starts a new frame
// only once the last one has left the filter. in_ready is a registered credit that keeps the
// output FIFO from overflowing.
module dbf_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] set_width,
  input  logic [11:0] set_height,
  input  logic [4:0]  fifo_count,
  input  logic [4:0]  pipe_count,
  input  logic        win_valid,
  input  logic [1:0]  owed,
  input  logic        window_idle,
  output logic        frame_load,
  output logic        frame_start,
  output logic [10:0] geom_last_pair,
  output logic [11:0] geom_width,
  output logic [11:0] geom_height,
  output logic [11:0] geom_last_row,
  output logic        room,
  output logic        pair_valid,
  output logic [39:0] pair_data,
  output logic [10:0] pair_x,
  output logic [11:0] pair_row,
  output logic        pair_row_last,
  output logic        pair_prefetch,
  output logic        pair_load,
  output logic        pair_shift,
  output logic        frame_end,
  output logic [11:0] end_row,
  output logic        short_line,
  output logic        long_line,
  output logic        early_sof,
  output logic        extra_lines,
  output logic [11:0] measured_width,
  output logic [11:0] measured_lines
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ACTIVE,
    MODE_DONE
  } mode_t;

  // Port and skid registers
  logic [39:0] port_data;
  logic        port_sof;
  logic        port_eol;
  logic        port_valid;
  logic [39:0] skid_data;
  logic        skid_sof;
  logic        skid_eol;
  logic        skid_valid;
  logic        port_open;
  logic        port_hold;
  logic        skid_valid_next;

  logic [39:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_valid;

  // Frame state
  mode_t       mode;
  logic [10:0] x_count;
  logic [11:0] row_count;
  logic        long_drop;
  logic        long_first;
  logic        pad_active;
  logic        pad_early;
  logic        extra_seen;
  logic [39:0] last_pair;
  logic        frame_load_q;

  // Measured size of the frame in progress
  logic [11:0] first_width;
  logic        first_open;
  logic [11:0] lines;
  logic        line_open;

  // Decision
  logic        can_start;
  logic        pair_is_last;
  logic        row_is_last;
  logic        take;
  logic        emit;
  logic [39:0] emit_data;
  logic        start;
  logic        pad_begin;
  logic        early_end;
  logic        emit_last;
  logic        emit_end;
  logic        emit_live;
  logic        ev_short;
  logic        ev_long;
  logic        ev_early;
  logic        ev_extra;
  logic        pad_next;
  logic        done_next;
  logic [6:0]  reserved;
  logic [1:0]  occupancy;
  logic        room_next;
  logic        ready_next;
  logic [11:0] width_clamped;
  logic [11:0] height_clamped;

  assign head_valid = skid_valid || port_valid;
  assign head_data  = skid_valid ? skid_data : port_data;
  assign head_sof   = skid_valid ? skid_sof : port_sof;
  assign head_eol   = skid_valid ? skid_eol : port_eol;

  assign can_start    = window_idle && pipe_count == 5'd0 && !win_valid && !pair_valid && !frame_end;
  assign pair_is_last = x_count == geom_last_pair;
  assign row_is_last  = row_count == geom_last_row;

  // Repair decision for the pair at the head
  always_comb begin
    take      = 1'b0;
    emit      = 1'b0;
    emit_data = head_data;
    start     = 1'b0;
    pad_begin = 1'b0;
    early_end = 1'b0;
    ev_short  = 1'b0;
    ev_long   = 1'b0;
    ev_early  = 1'b0;
    ev_extra  = 1'b0;
    if (pad_active) begin
      emit      = room;
      emit_data = last_pair;
    end else if (head_valid) begin
      if (head_sof) begin
        if (mode == MODE_ACTIVE) begin
          ev_early = 1'b1;
          if (x_count != 11'd0)
            pad_begin = 1'b1;
          else
            early_end = 1'b1;
        end else if (mode == MODE_DONE && long_drop) begin
          // The last line never saw its in_eol, which also counts as an early in_sof
          ev_early = 1'b1;
        end else if (can_start) begin
          take  = 1'b1;
          start = 1'b1;
          emit  = 1'b1;
          if (head_eol) begin
            ev_short  = 1'b1;
            pad_begin = 1'b1;
          end
        end
      end else begin
        take = 1'b1;
        if (long_drop) begin
          ev_long = long_first;
        end else if (mode == MODE_DONE) begin
          ev_extra = !extra_seen;
        end else if (mode == MODE_ACTIVE) begin
          emit = 1'b1;
          if (head_eol && !pair_is_last) begin
            ev_short  = 1'b1;
            pad_begin = 1'b1;
          end
        end
      end
    end
  end

  assign emit_last = emit && !start && pair_is_last;
  assign emit_end  = emit_last && (row_is_last || (pad_active && pad_early));

  // Port register, loaded whenever in_ready was high, and skid register
  assign port_hold = skid_valid && port_valid && !take;

  always_comb
    if (skid_valid)
      skid_valid_next = take ? port_valid : 1'b1;
    else
      skid_valid_next = port_valid && !take;

  always_ff @(posedge clk)
    if (port_open) begin
      port_data <= in_data;
      port_sof  <= in_sof;
      port_eol  <= in_eol;
    end

  always_ff @(posedge clk)
    if ((skid_valid && take) || (!skid_valid && port_valid && !take)) begin
      skid_data <= port_data;
      skid_sof  <= port_sof;
      skid_eol  <= port_eol;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_open ? in_valid : port_hold;
      skid_valid <= skid_valid_next;
    end

  // Frame and line state
  always_ff @(posedge clk)
    if (!rst_n) begin
      mode       <= MODE_IDLE;
      x_count    <= 11'd0;
      row_count  <= 12'd0;
      long_drop  <= 1'b0;
      long_first <= 1'b0;
      pad_active <= 1'b0;
      pad_early  <= 1'b0;
      extra_seen <= 1'b0;
    end else begin
      if (start) begin
        mode       <= MODE_ACTIVE;
        x_count    <= 11'd1;
        row_count  <= 12'd0;
        long_drop  <= 1'b0;
        extra_seen <= 1'b0;
      end else if (emit) begin
        if (pair_is_last) begin
          x_count    <= 11'd0;
          row_count  <= row_count + 12'd1;
          pad_active <= 1'b0;
          if (!pad_active && !head_eol) begin
            long_drop  <= 1'b1;
            long_first <= 1'b1;
          end
          if (emit_end)
            mode <= MODE_DONE;
        end else begin
          x_count <= x_count + 11'd1;
        end
      end
      if (early_end)
        mode <= MODE_DONE;
      if (take && long_drop && head_eol)
        long_drop <= 1'b0;
      if (mode == MODE_DONE && head_valid && head_sof && long_drop)
        long_drop <= 1'b0;
      if (ev_long)
        long_first <= 1'b0;
      if (ev_extra)
        extra_seen <= 1'b1;
      if (pad_begin) begin
        pad_active <= 1'b1;
        pad_early  <= ev_early;
      end
    end

  always_ff @(posedge clk)
    if (emit)
      last_pair <= emit_data;

  // Window stream
  always_ff @(posedge clk)
    if (!rst_n) begin
      pair_valid <= 1'b0;
      frame_end  <= 1'b0;
    end else begin
      pair_valid <= emit;
      frame_end  <= emit_end || early_end;
    end

  // Step kind in the window: rows 0 and 1 only fill the line buffers, pairs 0 and 1 of a later row
  // wait in the prefetch, pair 2 starts the window row and every later pair steps it.
  assign emit_live = !start && row_count[11:1] != 11'd0;

  always_ff @(posedge clk) begin
    if (emit) begin
      pair_data     <= emit_data;
      pair_x        <= start ? 11'd0 : x_count;
      pair_row      <= start ? 12'd0 : row_count;
      pair_row_last <= emit_last;
      pair_prefetch <= emit_live && x_count[10:1] == 10'd0;
      pair_load     <= emit_live && x_count == 11'd2;
      pair_shift    <= emit_live && (x_count[10:2] != 9'd0 || x_count[1:0] == 2'd3);
    end
    if (emit_end)
      end_row <= row_count;
    else if (early_end)
      end_row <= row_count - 12'd1;
  end

  // Settings of the new frame are valid in the cycle after frame_load
  assign frame_load = start;

  always_comb begin
    width_clamped = {set_width[11:1], 1'b0};
    if (set_width < 12'd16)
      width_clamped = 12'd16;
    else if (set_width > 12'd3840)
      width_clamped = 12'd3840;
    height_clamped = set_height;
    if (set_height < 12'd8)
      height_clamped = 12'd8;
    else if (set_height > 12'd2160)
      height_clamped = 12'd2160;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      frame_load_q   <= 1'b0;
      frame_start    <= 1'b0;
      geom_width     <= 12'd16;
      geom_last_pair <= 11'd7;
      geom_height    <= 12'd8;
      geom_last_row  <= 12'd7;
    end else begin
      frame_load_q <= frame_load;
      frame_start  <= frame_load_q;
      if (frame_load_q) begin
        geom_width     <= width_clamped;
        geom_last_pair <= width_clamped[11:1] - 11'd1;
        geom_height    <= height_clamped;
        geom_last_row  <= height_clamped - 12'd1;
      end
    end

  // Measured size, reported for the frame that the next in_sof closes
  always_ff @(posedge clk)
    if (!rst_n) begin
      first_width    <= 12'd0;
      first_open     <= 1'b0;
      lines          <= 12'd0;
      line_open      <= 1'b0;
      measured_width <= 12'd0;
      measured_lines <= 12'd0;
    end else if (start) begin
      measured_width <= first_width;
      measured_lines <= lines;
      first_width    <= 12'd2;
      first_open     <= !head_eol;
      lines          <= 12'd1;
      line_open      <= !head_eol;
    end else if (take && mode != MODE_IDLE) begin
      if (!line_open && lines != 12'd4095)
        lines <= lines + 12'd1;
      line_open <= !head_eol;
      if (first_open)
        first_width <= (first_width >= 12'd4094) ? 12'd4095 : first_width + 12'd2;
      if (head_eol)
        first_open <= 1'b0;
    end

  // Geometry events
  always_ff @(posedge clk)
    if (!rst_n) begin
      short_line  <= 1'b0;
      long_line   <= 1'b0;
      early_sof   <= 1'b0;
      extra_lines <= 1'b0;
    end else begin
      short_line  <= ev_short;
      long_line   <= ev_long;
      early_sof   <= ev_early;
      extra_lines <= ev_extra;
    end

  // Credit
  // Every pair held in the input stage, in the window, in the filter or in the FIFO can still
  // become a FIFO entry, and so can the edge steps owed by a row's first two pairs. A pad or drain
  // step needs room, and in_ready adds at most one pair a cycle, so room and in_ready are set only
  // when two more entries still fit.
  assign reserved = {2'd0, fifo_count} + {2'd0, pipe_count} + {6'd0, win_valid} + {6'd0, port_valid}
                    + {6'd0, skid_valid} + {6'd0, pair_valid} + {5'd0, owed};
  assign room_next = reserved + {6'd0, port_open} + {6'd0, room} <= 7'(dbf_pkg::FIFO_DEPTH - 2);

  assign occupancy = (port_open ? 2'd1 : {1'b0, port_hold}) + {1'b0, skid_valid_next};
  assign pad_next  = (pad_active && !emit_last) || pad_begin;
  assign done_next = (mode == MODE_DONE && !start) || early_end || emit_end;

  assign ready_next = room_next && occupancy <= 2'd1 && !pad_next && !(done_next && !can_start);

  // in_ready has a flop of its own at the pin, and port_open is its copy for the logic inside,
  // so that the pin sees one flop and a short wire.
  always_ff @(posedge clk)
    if (!rst_n) begin
      room      <= 1'b0;
      in_ready  <= 1'b0;
      port_open <= 1'b0;
    end else begin
      room      <= room_next;
      in_ready  <= ready_next;
      port_open <= ready_next;
    end

endmodule
