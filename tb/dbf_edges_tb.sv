// Directed edges of dbf's search, blanking and resets, seen at the ports and registers only
`timescale 1ns/1ps

module dbf_edges_tb;

  // core_clk of 941 ps, inputs driven a fifth of a period after the rising edge
  localparam real LOW_NS   = 0.470;
  localparam real HIGH_NS  = 0.471;
  localparam real CYCLE_NS = 0.941;
  localparam real DRIVE_NS = 0.188;

  // Limits
  localparam int RESET_WAIT      = 400;
  localparam int SWEEP_WAIT      = 300;
  localparam int STALL_LIMIT     = 20000;
  localparam int AXI_WAIT        = 1000;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int HISTORY         = 512;

  // Frame sizes of the blanking cases
  localparam int BLANKING_WIDTHS [0:2]  = '{16, 64, 160};
  localparam int BLANKING_HEIGHTS [0:2] = '{8, 36, 90};

  // Registers
  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_CTRL          = 12'h004;
  localparam logic [11:0] A_UPDATE        = 12'h008;
  localparam logic [11:0] A_FRAME_SIZE    = 12'h00C;
  localparam logic [11:0] A_SEARCH_RANGE  = 12'h028;
  localparam logic [11:0] A_SEARCH_CTRL   = 12'h02C;
  localparam logic [11:0] A_IRQ_STATUS    = 12'h050;
  localparam logic [11:0] A_IRQ_ENABLE    = 12'h054;
  localparam logic [11:0] A_SEARCH_CYCLES = 12'h05C;
  localparam logic [31:0] ID_VALUE        = 32'h4442_4602;

  // Settings of every frame: the default CTRL (SEARCH_EN set) and SEARCH_CTRL with SEARCH_FRAMES = 1
  localparam logic [31:0] CTRL_VALUE        = 32'h0000_000B;
  localparam logic [31:0] SEARCH_CTRL_VALUE = 32'h0103_2341;
  localparam logic [31:0] IRQ_SEARCH        = 32'h0000_0006;
  localparam logic [39:0] FLAT_PAIR         = {10'd512, 10'd512, 10'd512, 10'd512};

  // DUT ports
  logic        core_clk;
  logic        core_rst_n;
  logic [39:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_valid;
  wire         in_ready;
  wire  [39:0] out_data;
  wire         out_sof;
  wire         out_eol;
  wire         out_valid;
  logic        out_ready;
  logic        s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;
  wire         axi_clk_out;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  dbf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .s_axi_aresetn (s_axi_aresetn),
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
    .irq           (irq),
    .axi_clk_out   (axi_clk_out),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Run state
  int cycle = 0;
  bit started = 1'b0;
  int shift = 0;
  int checks = 0;
  int misses = 0;
  int errors = 0;

  function automatic void check(input string name, input bit pass, input string expected, input string seen);
    checks = checks + 1;
    if (!pass)
      misses = misses + 1;
    $display("check %0s: expected %0s, saw %0s: %0s", name, expected, seen, pass ? "pass" : "FAIL");
  endfunction

  function automatic void error(input string message);
    errors = errors + 1;
    $display("error at edge %0d: %0s", cycle, message);
  endfunction

  function automatic string relative(input int edge_number, input int origin, input string name);
    if (edge_number < 0)
      return "none";
    if (edge_number >= origin)
      return $sformatf("%0s+%0d", name, edge_number - origin);
    return $sformatf("%0s-%0d", name, origin - edge_number);
  endfunction

  // Search length from the Search time section of the specification
  function automatic int search_length(input int width, input int height, input int range_min, input int range_max);
    int words;
    int row_words;
    int low;
    int high;
    int total;
    words = (width + 7) / 8;
    row_words = (height + 4) / 5;
    low = (range_min < 48) ? 48 : (range_min > 192) ? 192 : range_min;
    high = (range_max < 48) ? 48 : (range_max > 192) ? 192 : range_max;
    if (high < low)
      high = low;
    total = 80 + words + row_words;
    for (int n = low; n <= high; n++)
      total = total + ((n < 64) ? 2 : 1) * words + row_words + 2 * ((n + 7) / 8) + 2;
    return total;
  endfunction

  // Port samples half a cycle before each core_clk edge

  logic        c_in_ready;
  logic        c_out_valid;
  logic        c_out_sof;
  logic        c_out_eol;
  logic        a_awready;
  logic        a_wready;
  logic        a_bvalid;
  logic [1:0]  a_bresp;
  logic        a_arready;
  logic        a_rvalid;
  logic [31:0] a_rdata;
  logic [1:0]  a_rresp;

  // in_ready and axi_clk_out as they stood after each edge, and the edges at which irq rose
  bit ready_after [0:HISTORY-1];
  bit axi_after   [0:HISTORY-1];
  int last_axi_edge = -1;
  bit irq_high = 1'b0;
  int irq_rises = 0;
  int irq_rise_edge = -1;

  // Stream tracking
  int frame_width = 16;
  int frame_height = 8;
  int taken_edge = -1;
  int frames_in = 0;
  int out_lines = 0;
  int frames_out = 0;
  int last_out_edge = -1;
  bit ready_check_due = 1'b0;

  always @(negedge core_clk) begin
    c_in_ready  = in_ready;
    c_out_valid = out_valid;
    c_out_sof   = out_sof;
    c_out_eol   = out_eol;
    a_awready   = s_axi_awready;
    a_wready    = s_axi_wready;
    a_bvalid    = s_axi_bvalid;
    a_bresp     = s_axi_bresp;
    a_arready   = s_axi_arready;
    a_rvalid    = s_axi_rvalid;
    a_rdata     = s_axi_rdata;
    a_rresp     = s_axi_rresp;

    ready_after[cycle % HISTORY] = (in_ready === 1'b1);
    axi_after[cycle % HISTORY] = (axi_clk_out === 1'b1);
    if (axi_clk_out === 1'b1)
      last_axi_edge = cycle;
    if (irq === 1'b1 && !irq_high) begin
      irq_rises = irq_rises + 1;
      irq_rise_edge = cycle;
    end
    irq_high = (irq === 1'b1);

    if (ready_check_due && cycle == last_out_edge) begin
      ready_check_due = 1'b0;
      check_ready_after_output();
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (started && core_rst_n) begin
      if (in_valid && c_in_ready === 1'b1)
        taken_edge = cycle;
      if (out_ready && c_out_valid === 1'b1) begin
        if (c_out_sof)
          out_lines = 0;
        if (c_out_eol) begin
          out_lines = out_lines + 1;
          if (out_lines == frame_height) begin
            last_out_edge = cycle;
            frames_out = frames_out + 1;
            ready_check_due = 1'b1;
          end
        end
      end
    end
  end

  function automatic bit is_axi_edge(input int edge_number);
    return last_axi_edge >= 0 && (edge_number - last_axi_edge) % 2 == 0;
  endfunction

  // in_ready right after the edge of each frame's last output pair
  function automatic void check_ready_after_output();
    int edge_number;
    int high_from;
    edge_number = last_out_edge - shift;
    high_from = last_out_edge;
    while (high_from > last_out_edge - HISTORY + 1 && ready_after[(high_from - 1) % HISTORY])
      high_from = high_from - 1;
    if (!ready_after[last_out_edge % HISTORY])
      high_from = -1;
    check($sformatf("e frame %0d %0dx%0d in_ready after the last output pair (L = T+%0d)", frames_out - 1,
                    frame_width, frame_height, last_out_edge - taken_edge),
          ready_after[edge_number % HISTORY],
          $sformatf("high after %0s", relative(edge_number, last_out_edge, "L")),
          $sformatf("%0s (high from %0s)", ready_after[edge_number % HISTORY] ? "high" : "low",
                    relative(high_from, last_out_edge, "L")));
  endfunction

  // Stepping: every wait returns at a drive point, after an edge and before the next

  task automatic step();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_edges(input int count);
    repeat (count)
      step();
  endtask

  // Returns at the drive point before the given edge
  task automatic wait_before(input int edge_number, output bit ok);
    ok = (cycle < edge_number);
    if (!ok) begin
      error($sformatf("edge %0d had already passed", edge_number));
      return;
    end
    while (cycle < edge_number - 1)
      step();
  endtask

  // AXI master, one access at a time

  task automatic axi_align();
    @(posedge axi_clk_out);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit got;
    int waited;
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk_out);
      if (s_axi_awvalid && a_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && a_wready === 1'b1)
        w_done = 1'b1;
      #(DRIVE_NS);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        error($sformatf("AXI write to %03h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    got = 1'b0;
    waited = 0;
    while (!got) begin
      @(posedge axi_clk_out);
      got = a_bvalid === 1'b1;
      if (got && a_bresp !== 2'b00)
        error($sformatf("AXI write to %03h: response %b", address, a_bresp));
      #(DRIVE_NS);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        error($sformatf("AXI write to %03h got no response", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit got;
    int waited;
    data = 'x;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    got = 1'b0;
    waited = 0;
    while (!got) begin
      @(posedge axi_clk_out);
      got = a_arready === 1'b1;
      #(DRIVE_NS);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        error($sformatf("AXI read of %03h not accepted", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    got = 1'b0;
    waited = 0;
    while (!got) begin
      @(posedge axi_clk_out);
      got = a_rvalid === 1'b1;
      data = a_rdata;
      if (got && a_rresp !== 2'b00)
        error($sformatf("AXI read of %03h: response %b", address, a_rresp));
      #(DRIVE_NS);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        error($sformatf("AXI read of %03h got no data", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
    if (got && $isunknown(data))
      error($sformatf("AXI read of %03h returned unknown bits %h", address, data));
  endtask

  // Settings and events

  task automatic configure(input int width, input int height, input int range_min, input int range_max);
    axi_write(A_FRAME_SIZE, {4'd0, 12'(height), 4'd0, 12'(width)});
    axi_write(A_SEARCH_RANGE, {8'd0, 8'(range_max), 8'd0, 8'(range_min)});
    axi_write(A_CTRL, CTRL_VALUE);
    axi_write(A_SEARCH_CTRL, SEARCH_CTRL_VALUE);
    axi_write(A_UPDATE, 32'd1);
    frame_width = width;
    frame_height = height;
  endtask

  // Reads SEARCH_DONE and SEARCH_ABORT and clears every IRQ_STATUS bit
  task automatic take_events(output logic [1:0] events);
    logic [31:0] status;
    axi_read(A_IRQ_STATUS, status);
    axi_write(A_IRQ_STATUS, 32'h3F);
    events = status[2:1];
  endtask

  function automatic string event_name(input logic [1:0] events);
    case (events)
      2'b00: return "no search event";
      2'b01: return "SEARCH_DONE";
      2'b10: return "SEARCH_ABORT";
      2'b11: return "SEARCH_DONE and SEARCH_ABORT";
      default: return $sformatf("IRQ_STATUS[2:1] = %b", events);
    endcase
  endfunction

  // Waits for irq up to the deadline edge; a rise returns its edge and the events, which are then cleared
  task automatic await_irq(input int deadline, output int rise_edge, output logic [1:0] events);
    int rises;
    rise_edge = -1;
    events = 2'b00;
    if (irq_high)
      error("irq already high while waiting for a search");
    rises = irq_rises;
    while (irq_rises == rises && cycle < deadline)
      step();
    if (irq_rises != rises) begin
      rise_edge = irq_rise_edge;
      take_events(events);
    end
  endtask

  // Deadline for the search of a frame whose last pair was taken at edge last: room for one twice as long
  function automatic int search_deadline(input int last, input int width, input int length);
    return last + width + 11 + 2 * length + 1000;
  endfunction

  // Pixel stream

  // Sends a flat frame at full rate, with in_sof presented for edge sof_edge (0: the next edge)
  task automatic send_frame(input int sof_edge, output int first, output int last);
    int pairs;
    int waited;
    bit ok;
    pairs = frame_width / 2;
    first = -1;
    last = -1;
    if (sof_edge > 0) begin
      wait_before(sof_edge, ok);
      if (!ok)
        return;
    end
    for (int y = 0; y < frame_height; y++)
      for (int x = 0; x < pairs; x++) begin
        in_valid = 1'b1;
        in_sof = (x == 0 && y == 0);
        in_eol = (x == pairs - 1);
        in_data = FLAT_PAIR;
        waited = 0;
        do begin
          step();
          waited = waited + 1;
          if (waited > STALL_LIMIT) begin
            error($sformatf("input pair %0d of row %0d not taken for %0d cycles", x, y, STALL_LIMIT));
            in_valid = 1'b0;
            return;
          end
        end while (taken_edge != cycle);
        if (first < 0)
          first = cycle;
        last = cycle;
      end
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    check($sformatf("full rate frame %0d %0dx%0d", frames_in, frame_width, frame_height),
          last - first + 1 == pairs * frame_height + shift,
          $sformatf("%0d pairs in %0d cycles", pairs * frame_height, pairs * frame_height + shift),
          $sformatf("%0d cycles", last - first + 1));
    frames_in = frames_in + 1;
  endtask

  // Sends frame B with its in_sof at the given edge and checks that in_ready let it through there
  task automatic send_at(input string name, input int sof_edge, input int origin, input string origin_name,
                         output int first, output int last);
    send_frame(sof_edge, first, last);
    check({name, " in_sof taken"}, first == sof_edge + shift, relative(sof_edge + shift, origin, origin_name),
          (first < 0) ? "none" : relative(first, origin, origin_name));
  endtask

  // Is a search started by the frame whose last pair was taken at edge last?
  task automatic check_accumulated(input string name, input int last, input int length, input bit expected);
    int rise_edge;
    logic [1:0] events;
    await_irq(search_deadline(last, frame_width, length), rise_edge, events);
    check({name, " frame B accumulated"}, (events != 2'b00) == expected,
          expected ? "a search after it" : "no search after it",
          (rise_edge < 0) ? "no search event" :
            $sformatf("%0s at %0s", event_name(events), relative(rise_edge, last, "TB")));
    if (rise_edge >= 0)
      wait_edges(SWEEP_WAIT);
  endtask

  task automatic check_length(input string name, input int expected);
    logic [31:0] length;
    axi_read(A_SEARCH_CYCLES, length);
    check({name, " SEARCH_CYCLES"}, length === 32'(expected + shift), $sformatf("%0d", expected + shift),
          $sformatf("%0d", length));
  endtask

  // a. Length of one search

  task automatic search_time_case(input int width, input int height, input int range_min, input int range_max);
    string name;
    int first;
    int last;
    int rise_edge;
    int length;
    logic [1:0] events;
    name = $sformatf("a %0dx%0d range %0d..%0d", width, height, range_min, range_max);
    length = search_length(width, height, range_min, range_max);
    configure(width, height, range_min, range_max);
    send_frame(0, first, last);
    await_irq(search_deadline(last, width, length), rise_edge, events);
    if (events != 2'b01) begin
      check({name, " search"}, 1'b0, "SEARCH_DONE", event_name(events));
    end else begin
      $display("%0s: SEARCH_DONE at T+%0d", name, rise_edge - last);
      check_length(name, length);
    end
    wait_edges(SWEEP_WAIT);
  endtask

  // b. Blanking between a frame's last pair (T) and the next in_sof

  task automatic blanking_case(input int width, input int height, input int offset, input bit abort_expected,
                               input bit accumulated_expected);
    string name;
    int length;
    int first_a;
    int last_a;
    int first_b;
    int last_b;
    int sof_edge;
    logic [1:0] events;
    length = search_length(width, height, 48, 192);
    name = $sformatf("b %0dx%0d T+W+SC+%0d", width, height, offset);
    configure(width, height, 48, 192);
    send_frame(0, first_a, last_a);

    sof_edge = last_a + width + length + offset;
    send_at(name, sof_edge, last_a, "T", first_b, last_b);

    wait_edges(16);
    take_events(events);
    check({name, " search of frame A"}, events == (abort_expected ? 2'b10 : 2'b01),
          abort_expected ? "SEARCH_ABORT alone" : "SEARCH_DONE alone", event_name(events));
    if (events == 2'b01)
      check_length(name, length);

    check_accumulated(name, last_b, length, accumulated_expected);
  endtask

  // c. Core reset, with p the first edge that samples core_rst_n high

  task automatic core_reset_case(input int offset, input bit accumulated_expected);
    string name;
    int p;
    int first;
    int last;
    int length;
    logic [1:0] events;
    name = $sformatf("c 16x8 p+%0d", offset);
    length = search_length(16, 8, 48, 192);
    take_events(events);
    step();
    core_rst_n = 1'b0;
    wait_edges(8);
    core_rst_n = 1'b1;
    p = cycle + 1;
    wait_edges(4);
    check({name, " AXI edge after p"}, axi_after[(p + 1 + shift) % HISTORY] && !axi_after[(p + shift) % HISTORY],
          $sformatf("axi_clk_out rising at %0s", relative(p + 1 + shift, p, "p")),
          $sformatf("axi_clk_out after p, p+1, p+2: %0b %0b %0b", axi_after[p % HISTORY],
                    axi_after[(p + 1) % HISTORY], axi_after[(p + 2) % HISTORY]));

    // The core's copies went back to the defaults, so the frame takes its settings from a fresh load
    axi_write(A_UPDATE, 32'd1);
    send_at(name, p + offset, p, "p", first, last);
    check_accumulated(name, last, length, accumulated_expected);
  endtask

  // d. After a search, from the AXI edge S that sets SEARCH_DONE

  task automatic search_end_case(input bit sof_on_axi_edge, input int offset, input bit accumulated_expected);
    string name;
    int length;
    int sof_edge;
    int first_a;
    int last_a;
    int first_b;
    int last_b;
    int end_edge;
    int rise_edge;
    logic [1:0] events;
    length = search_length(16, 8, 48, 192);
    configure(16, 8, 48, 192);
    sof_edge = cycle + 4;
    if (is_axi_edge(sof_edge) != sof_on_axi_edge)
      sof_edge = sof_edge + 1;
    send_frame(sof_edge, first_a, last_a);
    end_edge = last_a + 16 + 11 + length;
    name = $sformatf("d 16x8 S+%0d (search ends at %0s edge)", offset, is_axi_edge(end_edge) ? "an AXI" : "a mid");

    await_irq(search_deadline(last_a, 16, length), rise_edge, events);
    if (events != 2'b01) begin
      check({name, " search of frame A"}, 1'b0, "SEARCH_DONE", event_name(events));
      wait_edges(SWEEP_WAIT);
      return;
    end
    $display("%0s: frame A in_sof at %0s edge, T+W+11+SC = %0s, S = %0s", name,
             is_axi_edge(first_a) ? "an AXI" : "a mid", relative(end_edge, last_a, "T"),
             relative(rise_edge, last_a, "T"));
    send_at(name, rise_edge + offset, rise_edge, "S", first_b, last_b);
    check_accumulated(name, last_b, length, accumulated_expected);
  endtask

  // e. Next frame at the edge after the last output pair (L), without blanking

  task automatic back_to_back_case();
    string name;
    int first_a;
    int last_a;
    int first_b;
    int last_b;
    int frames;
    int waited;
    int length;
    logic [1:0] events;
    name = "e 16x8 next in_sof at L+1";
    length = search_length(16, 8, 48, 192);
    configure(16, 8, 48, 192);
    frames = frames_out;
    send_frame(0, first_a, last_a);
    waited = 0;
    while (frames_out == frames && waited < STALL_LIMIT) begin
      step();
      waited = waited + 1;
    end
    if (frames_out == frames) begin
      error("frame A left no last output pair");
      return;
    end
    send_frame(0, first_b, last_b);
    check({name, " in_sof taken"}, first_b == last_out_edge + 1 - shift,
          relative(last_out_edge + 1 - shift, last_out_edge, "L"), relative(first_b, last_out_edge, "L"));
    wait_edges(16);
    take_events(events);
    check({name, " search of frame A"}, events == 2'b10, "SEARCH_ABORT alone", event_name(events));
    check_accumulated(name, last_b, length, 1'b0);
  endtask

  // Power-up and the run

  task automatic power_up();
    logic [31:0] data;
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    wait_edges(20);
    core_rst_n = 1'b1;
    started = 1'b1;
    repeat (6)
      axi_align();
    s_axi_aresetn = 1'b1;
    axi_read(A_ID, data);
    if (data !== ID_VALUE)
      error($sformatf("ID reads %08h after power-up", data));
    axi_write(A_IRQ_ENABLE, IRQ_SEARCH);
    wait_edges(RESET_WAIT);
  endtask

  initial begin
    #(0.001);
    forever begin
      #(LOW_NS);
      core_clk = 1'b1;
      #(HIGH_NS);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(0.001 + WATCHDOG_CYCLES * CYCLE_NS);
    error($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    $display("dbf_edges_tb: FAIL, %0d of %0d checks failed, %0d errors", misses, checks, errors);
    $finish;
  end

  initial begin
    core_clk = 1'b0;
    out_ready = 1'b1;
    scan_in = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("fault=%d", shift))
      shift = 0;
    shift = (shift != 0) ? 1 : 0;
    if (shift != 0)
      $display("dbf_edges_tb: +fault=1, every expected edge and figure one cycle off");
    #(0.002);
    power_up();

    search_time_case(16, 8, 48, 192);
    search_time_case(64, 36, 48, 192);
    search_time_case(160, 90, 48, 192);
    search_time_case(64, 36, 56, 72);
    search_time_case(64, 36, 120, 192);
    search_time_case(160, 90, 120, 192);
    search_time_case(16, 8, 0, 255);
    search_time_case(64, 36, 100, 60);

    // Each boundary edge is moved towards the other side under +fault=1
    foreach (BLANKING_WIDTHS[size]) begin
      blanking_case(BLANKING_WIDTHS[size], BLANKING_HEIGHTS[size], 10 + shift, 1'b1, 1'b0);
      blanking_case(BLANKING_WIDTHS[size], BLANKING_HEIGHTS[size], 11 - shift, 1'b0, 1'b0);
      blanking_case(BLANKING_WIDTHS[size], BLANKING_HEIGHTS[size], 267 + shift, 1'b0, 1'b0);
      blanking_case(BLANKING_WIDTHS[size], BLANKING_HEIGHTS[size], 268 - shift, 1'b0, 1'b1);
    end

    for (int parity = 0; parity < 2; parity++) begin
      search_end_case(parity == 0, 252 + shift, 1'b0);
      search_end_case(parity == 0, 255 - shift, 1'b1);
    end

    back_to_back_case();

    configure(16, 8, 48, 192);
    core_reset_case(254 + shift, 1'b0);
    core_reset_case(255 - shift, 1'b1);

    if (frames_out == 0 || frames_out != frames_in)
      error($sformatf("%0d frames sent and %0d left the block", frames_in, frames_out));
    $display("dbf_edges_tb: %0d cycles, %0d frames in, %0d out", cycle, frames_in, frames_out);
    if (misses == 0 && errors == 0 && checks > 0)
      $display("dbf_edges_tb: PASS, %0d checks", checks);
    else
      $display("dbf_edges_tb: FAIL, %0d of %0d checks failed, %0d errors", misses, checks, errors);
    $finish;
  end

endmodule
