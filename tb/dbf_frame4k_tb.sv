// Long run of dbf on whole 3840-wide frames, with stimulus and expected output from the generator
`timescale 1ns/1ps

module dbf_frame4k_tb;

  // core_clk of 941 ps, inputs driven a fifth of a period after the rising edge
  localparam real LOW_NS   = 0.470;
  localparam real HIGH_NS  = 0.471;
  localparam real CYCLE_NS = 0.941;
  localparam real DRIVE_NS = 0.188;

  // Limits
  localparam int LATENCY_LIMIT  = 20;
  localparam int SEARCH_PER_BIN = 50;
  localparam int RESET_WAIT     = 400;
  localparam int STALL_LIMIT    = 400000;
  localparam int OUTPUT_WAIT    = 100000;
  localparam int AXI_WAIT       = 1000;

  // Input cycles of the last rows, for the latency of each output pair
  localparam int ROWS_KEPT  = 4;
  localparam int PAIRS_MAX  = 1920;
  localparam int FRAMES_MAX = 16;
  localparam int SEARCHES_MAX = 16;

  // Registers
  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_LOCK_STATUS   = 12'h040;
  localparam logic [11:0] A_COL_GRID      = 12'h044;
  localparam logic [11:0] A_ROW_GRID      = 12'h048;
  localparam logic [11:0] A_IRQ_STATUS    = 12'h050;
  localparam logic [11:0] A_IRQ_ENABLE    = 12'h054;
  localparam logic [11:0] A_SEARCH_CYCLES = 12'h05C;
  localparam logic [31:0] ID_VALUE        = 32'h4442_4602;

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
  string folder;
  int    errors = 0;
  int    errors_max;
  int    cycle = 0;
  bit    started = 1'b0;
  int    release_cycle;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("FRAME4K FAIL cycle %0d: %0s", cycle, message);
    if (errors >= errors_max) begin
      $display("frame4k_tb: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Case files: frame.hex {width, height, frames, blanking, in_sof in AXI reset}, regs.hex, searches.hex {LOCK_STATUS[7:0],
  // COL_GRID[15:0], ROW_GRID[15:0]} after each search, and stim.hex and expect.hex, which are read as
  // the run goes because two frames do not fit a bench array
  logic [31:0] frame_mem  [0:5];
  logic [43:0] regs_mem   [0:16];
  logic [39:0] search_mem [0:SEARCHES_MAX];
  int          width;
  int          height;
  int          pairs;
  int          frames;
  int          blanking;
  bit          sof_in_reset;
  int          regs_count;
  int          search_count;
  int          stim_fd;
  int          expect_fd;
  int          stim_count;
  int          expect_count;

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %0s/%0s", folder, name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Opens a streamed file past its header line and its entry count
  function automatic int stream_file(input string name, output int count);
    int fd;
    string header;
    logic [63:0] value;
    count = 0;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %0s/%0s", folder, name));
      return 0;
    end
    if ($fgets(header, fd) == 0 || header.substr(0, 1) != "//") begin
      fail($sformatf("%0s: no header line", name));
      return 0;
    end
    if ($fscanf(fd, "%h", value) != 1 || $isunknown(value)) begin
      fail($sformatf("%0s: unreadable entry count", name));
      return 0;
    end
    count = int'(value);
    return fd;
  endfunction

  function automatic bit load_case();
    if (!file_exists("frame.hex") || !file_exists("regs.hex") || !file_exists("searches.hex"))
      return 1'b0;
    frame_mem[0] = 'x;
    $readmemh({folder, "/frame.hex"}, frame_mem);
    regs_mem[0] = 'x;
    $readmemh({folder, "/regs.hex"}, regs_mem);
    search_mem[0] = 'x;
    $readmemh({folder, "/searches.hex"}, search_mem);
    if ($isunknown({frame_mem[0], frame_mem[1], frame_mem[2], frame_mem[3], frame_mem[4], frame_mem[5]}) ||
        frame_mem[0] != 5) begin
      fail("frame.hex unreadable");
      return 1'b0;
    end
    width = int'(frame_mem[1]);
    height = int'(frame_mem[2]);
    frames = int'(frame_mem[3]);
    blanking = int'(frame_mem[4]);
    sof_in_reset = frame_mem[5][0];
    pairs = width / 2;
    if (pairs > PAIRS_MAX || pairs < 8 || height < 8 || frames < 1 || frames > FRAMES_MAX) begin
      fail($sformatf("frame.hex: %0dx%0d, %0d frames, outside the bench", width, height, frames));
      return 1'b0;
    end
    if ($isunknown(regs_mem[0]) || regs_mem[0] > 16 || $isunknown(search_mem[0]) || search_mem[0] > 40'(SEARCHES_MAX)) begin
      fail("regs.hex or searches.hex unreadable");
      return 1'b0;
    end
    regs_count = int'(regs_mem[0]);
    search_count = int'(search_mem[0]);
    stim_fd = stream_file("stim.hex", stim_count);
    expect_fd = stream_file("expect.hex", expect_count);
    return stim_fd != 0 && expect_fd != 0;
  endfunction

  // Port samples half a cycle before each core_clk edge

  logic        c_in_ready;
  logic        c_out_valid;
  logic        c_out_sof;
  logic        c_out_eol;
  logic [39:0] c_out_data;
  logic        a_awready;
  logic        a_wready;
  logic        a_bvalid;
  logic [1:0]  a_bresp;
  logic        a_arready;
  logic        a_rvalid;
  logic [31:0] a_rdata;
  logic [1:0]  a_rresp;

  always @(negedge core_clk) begin
    c_in_ready  = in_ready;
    c_out_valid = out_valid;
    c_out_sof   = out_sof;
    c_out_eol   = out_eol;
    c_out_data  = out_data;
    a_awready   = s_axi_awready;
    a_wready    = s_axi_wready;
    a_bvalid    = s_axi_bvalid;
    a_bresp     = s_axi_bresp;
    a_arready   = s_axi_arready;
    a_rvalid    = s_axi_rvalid;
    a_rdata     = s_axi_rdata;
    a_rresp     = s_axi_rresp;
  end

  // Input and output tracking

  int in_frame = -1;
  int in_row;
  int in_col;
  int in_pairs = 0;
  int kept_cycle [0:ROWS_KEPT*PAIRS_MAX-1];
  int kept_row   [0:ROWS_KEPT*PAIRS_MAX-1];
  int sof_cycle      [0:FRAMES_MAX-1];
  int last_in_cycle  [0:FRAMES_MAX-1];
  int last_out_cycle [0:FRAMES_MAX-1];
  int frame_worst    [0:FRAMES_MAX-1];

  int out_frame = -1;
  int out_index;
  int out_count = 0;
  int frames_out = 0;
  int latency_samples = 0;
  int mismatches = 0;

  function automatic void track_input(input logic sof, input logic eol);
    int slot;
    if (sof) begin
      in_frame = in_frame + 1;
      in_row = 0;
      in_col = 0;
      if (in_frame < FRAMES_MAX)
        sof_cycle[in_frame] = cycle;
    end
    in_pairs = in_pairs + 1;
    if (in_frame < 0 || in_frame >= FRAMES_MAX)
      return;
    if (in_col < PAIRS_MAX) begin
      slot = (in_row % ROWS_KEPT) * PAIRS_MAX + in_col;
      kept_cycle[slot] = cycle;
      kept_row[slot] = in_frame * 4096 + in_row;
    end
    last_in_cycle[in_frame] = cycle;
    if (eol) begin
      in_row = in_row + 1;
      in_col = 0;
      if (in_row % 270 == 0)
        $display("frame4k_tb: frame %0d, %0d rows in at cycle %0d", in_frame, in_row, cycle);
    end else begin
      in_col = in_col + 1;
    end
  endfunction

  function automatic void check_output();
    logic [41:0] got;
    logic [63:0] want;
    int x;
    int y;
    int slot;
    int latency;
    got = {c_out_sof, c_out_eol, c_out_data};
    if (out_count >= expect_count) begin
      fail($sformatf("output pair %0d beyond the %0d expected: sof=%b eol=%b data=%010h", out_count + 1,
                     expect_count, got[41], got[40], got[39:0]));
    end else if ($fscanf(expect_fd, "%h", want) != 1 || $isunknown(want)) begin
      fail($sformatf("expect.hex: entry %0d unreadable", out_count + 1));
    end else if (got !== want[41:0]) begin
      mismatches = mismatches + 1;
      fail($sformatf("output pair %0d (frame %0d, row %0d, pair %0d): got sof=%b eol=%b data=%010h, expected sof=%b eol=%b data=%010h",
                     out_count + 1, out_count / (pairs * height), out_count / pairs % height, out_count % pairs,
                     got[41], got[40], got[39:0], want[41], want[40], want[39:0]));
    end
    out_count = out_count + 1;

    if (c_out_sof) begin
      out_frame = out_frame + 1;
      out_index = 0;
      if (out_frame < FRAMES_MAX)
        frame_worst[out_frame] = -1000000;
    end
    if (out_frame < 0 || out_frame >= FRAMES_MAX)
      return;
    x = out_index % pairs;
    y = out_index / pairs;
    out_index = out_index + 1;

    // Row y leaves against pair min(p+2, P-1) of row y+2; the drain rows have no such pair
    if (y <= height - 3) begin
      slot = ((y + 2) % ROWS_KEPT) * PAIRS_MAX + ((x + 2 < pairs - 1) ? x + 2 : pairs - 1);
      if (kept_row[slot] != out_frame * 4096 + y + 2) begin
        fail($sformatf("frame %0d row %0d pair %0d left before its look-ahead input pair arrived", out_frame, y, x));
      end else begin
        latency = cycle - kept_cycle[slot];
        latency_samples = latency_samples + 1;
        if (latency > frame_worst[out_frame])
          frame_worst[out_frame] = latency;
      end
    end
    if (x == pairs - 1 && y == height - 1) begin
      last_out_cycle[out_frame] = cycle;
      frames_out = frames_out + 1;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (started && core_rst_n) begin
      if ($isunknown({c_in_ready, c_out_valid}))
        fail($sformatf("unknown in_ready=%b out_valid=%b after reset", c_in_ready, c_out_valid));
      if (in_valid && c_in_ready === 1'b1)
        track_input(in_sof, in_eol);
      if (c_out_valid === 1'b1)
        check_output();
    end
  end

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
        fail($sformatf("AXI write to %03h not accepted", address));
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
        fail($sformatf("AXI write to %03h: response %b", address, a_bresp));
      #(DRIVE_NS);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI write to %03h got no response", address));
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
        fail($sformatf("AXI read of %03h not accepted", address));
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
        fail($sformatf("AXI read of %03h: response %b", address, a_rresp));
      #(DRIVE_NS);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI read of %03h got no data", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
    if (got && $isunknown(data))
      fail($sformatf("AXI read of %03h returned unknown bits %h", address, data));
  endtask

  // Pixel stream: one pair a cycle whenever in_ready allows, idle runs timed rather than counted

  bit stream_done = 1'b0;
  bit axi_busy = 1'b0;
  int sofs_in_reset = 0;

  // Each in_sof waits for an AXI reset, in the core cycle after an axi_clk edge or in the one after
  // that, by turns. The reset ends three axi_clk cycles after the in_sof is taken.
  task automatic enter_axi_reset();
    in_valid = 1'b0;
    wait (!axi_busy);
    axi_busy = 1'b1;
    axi_align();
    s_axi_aresetn = 1'b0;
    repeat (2)
      axi_align();
    if (sofs_in_reset % 2 == 1) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic leave_axi_reset();
    repeat (3)
      axi_align();
    s_axi_aresetn = 1'b1;
    for (int i = 1; i <= regs_count; i++)
      if (regs_mem[i][43:32] == A_IRQ_ENABLE)
        axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    axi_busy = 1'b0;
  endtask

  task automatic drive_stream();
    logic [63:0] entry;
    int idle;
    int waited;
    for (int i = 0; i < stim_count; i++) begin
      if ($fscanf(stim_fd, "%h", entry) != 1 || $isunknown(entry)) begin
        fail($sformatf("stim.hex: entry %0d unreadable", i + 1));
        break;
      end
      idle = int'(entry[63:44]);
      if (idle > 0) begin
        in_valid = 1'b0;
        #(idle * CYCLE_NS);
      end
      if (entry[42])
        continue;
      if (sof_in_reset && entry[41])
        enter_axi_reset();
      in_valid = 1'b1;
      in_sof = entry[41];
      in_eol = entry[40];
      in_data = entry[39:0];
      waited = 0;
      do begin
        @(posedge core_clk);
        waited = waited + 1;
        if (waited > STALL_LIMIT) begin
          fail($sformatf("input pair %0d not taken for %0d cycles", i + 1, STALL_LIMIT));
          $display("frame4k_tb: FAIL, stopped at a stall");
          $finish;
        end
      end while (c_in_ready !== 1'b1);
      #(DRIVE_NS);
      if (sof_in_reset && entry[41]) begin
        if (s_axi_aresetn !== 1'b0)
          fail($sformatf("in_sof %0d taken outside the AXI reset", sofs_in_reset));
        sofs_in_reset = sofs_in_reset + 1;
        fork
          leave_axi_reset();
        join_none
      end
    end
    in_valid = 1'b0;
    stream_done = 1'b1;
  endtask

  // Searches: each SEARCH_DONE raises irq, and the bench then reads the search's length and the grids

  int  searches_done = 0;
  int  aborts = 0;
  real worst_per_bin = 0.0;
  int  worst_search = 0;

  task automatic check_search(input int irq_cycle);
    logic [31:0] length;
    logic [31:0] status;
    logic [31:0] col_grid;
    logic [31:0] row_grid;
    logic [39:0] got;
    int f;
    int low;
    int high;
    real per_bin;
    axi_read(A_SEARCH_CYCLES, length);
    axi_read(A_LOCK_STATUS, status);
    axi_read(A_COL_GRID, col_grid);
    axi_read(A_ROW_GRID, row_grid);
    got = {status[7:0], col_grid[15:0], row_grid[15:0]};
    f = frames_out - 1;
    per_bin = real'(length) / real'(width + height);
    $display("frame4k_tb: search %0d after frame %0d: SEARCH_CYCLES %0d, %0.2f a bin, budget %0d; LOCK_STATUS %h COL_GRID %04h ROW_GRID %04h",
             searches_done, f, length, per_bin, SEARCH_PER_BIN * (width + height), status[7:0], col_grid[15:0],
             row_grid[15:0]);
    if (f < 0 || f >= FRAMES_MAX) begin
      fail("a search ended before any frame had left");
      searches_done = searches_done + 1;
      return;
    end
    if (status[31:8] !== 24'd0 || col_grid[31:16] !== 16'd0 || row_grid[31:16] !== 16'd0)
      fail($sformatf("reserved bits set: LOCK_STATUS %08h COL_GRID %08h ROW_GRID %08h", status, col_grid, row_grid));
    if (length[31:20] !== 12'd0 || length == 0)
      fail($sformatf("SEARCH_CYCLES reads %08h", length));
    if (int'(length) > SEARCH_PER_BIN * (width + height))
      fail($sformatf("SEARCH_CYCLES %0d over the budget of %0d", length, SEARCH_PER_BIN * (width + height)));

    // The search starts once the last score is written, which is around the last output pair
    high = irq_cycle - last_in_cycle[f];
    low = irq_cycle - last_out_cycle[f] - 300;
    if (int'(length) > high || int'(length) < low)
      fail($sformatf("SEARCH_CYCLES %0d against irq %0d cycles after the last input pair and %0d after the last output pair",
                     length, high, irq_cycle - last_out_cycle[f]));
    if (in_frame != f)
      fail($sformatf("the search of frame %0d ended after the next in_sof", f));

    if (searches_done >= search_count)
      fail($sformatf("search %0d beyond the %0d expected", searches_done, search_count));
    else if (got !== search_mem[searches_done + 1])
      fail($sformatf("search %0d: LOCK_STATUS %h COL_GRID %04h ROW_GRID %04h, the model has %h %04h %04h",
                     searches_done, got[39:32], got[31:16], got[15:0], search_mem[searches_done + 1][39:32],
                     search_mem[searches_done + 1][31:16], search_mem[searches_done + 1][15:0]));
    if (per_bin > worst_per_bin) begin
      worst_per_bin = per_bin;
      worst_search = int'(length);
    end
    searches_done = searches_done + 1;
  endtask

  task automatic watch_searches();
    logic [31:0] events;
    int irq_cycle;
    forever begin
      wait (irq === 1'b1 && !axi_busy);
      irq_cycle = cycle;
      axi_busy = 1'b1;
      axi_read(A_IRQ_STATUS, events);
      axi_write(A_IRQ_STATUS, events);
      if (events[2] === 1'b1) begin
        aborts = aborts + 1;
        fail("SEARCH_ABORT: a search was still running at the next in_sof");
      end
      if (events[1] === 1'b1)
        check_search(irq_cycle);
      if (events[2:1] !== 2'b01 && events[2:1] !== 2'b10 && events[2:1] !== 2'b11)
        fail($sformatf("irq with IRQ_STATUS %h", events));
      repeat (4)
        @(posedge axi_clk_out);
      axi_busy = 1'b0;
    end
  endtask

  // Power-up, setup, the run and its figures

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
    repeat (20)
      @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    started = 1'b1;
    repeat (6)
      axi_align();
    s_axi_aresetn = 1'b1;
    axi_read(A_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after power-up", data));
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
    real pixels_per_cycle;
    real worst_pixels;
    int  worst_latency;
    int  waited;
    int  cycles;
    real limit_ns;

    core_clk = 1'b0;
    out_ready = 1'b1;
    scan_in = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("dir=%s", folder))
      folder = "build/frame4k/case";
    if (!$value$plusargs("errors=%d", errors_max))
      errors_max = 20;
    #(0.002);
    if (!load_case()) begin
      $display("frame4k_tb: FAIL, case %0s not loaded", folder);
      $finish;
    end
    $display("frame4k_tb: %0s: %0d frames of %0dx%0d, vertical blanking %0d cycles, %0d stimulus entries, %0d outputs, %0d searches%0s",
             folder, frames, width, height, blanking, stim_count, expect_count, search_count,
             sof_in_reset ? ", every in_sof in an AXI reset" : "");

    power_up();
    for (int i = 1; i <= regs_count; i++)
      axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    while (cycle < release_cycle + RESET_WAIT + 2)
      @(posedge core_clk);
    #(DRIVE_NS);

    // Watchdog: every frame with its blanking, and as much again
    limit_ns = 2.0 * real'(frames) * (real'(pairs) * real'(height) + real'(blanking)) * CYCLE_NS;
    fork
      begin
        #(limit_ns);
        fail("watchdog: the run did not finish");
        $finish;
      end
      watch_searches();
      drive_stream();
    join_none

    wait (stream_done);
    waited = 0;
    while (out_count < expect_count && waited < OUTPUT_WAIT) begin
      #(256 * CYCLE_NS);
      waited = waited + 256;
    end
    repeat (200)
      @(posedge core_clk);
    wait (!axi_busy);

    // Figures over every frame
    worst_pixels = 1000.0;
    worst_latency = -1000000;
    for (int f = 0; f < frames_out && f < FRAMES_MAX; f++) begin
      cycles = last_in_cycle[f] - sof_cycle[f] + 1;
      pixels_per_cycle = 2.0 * real'(pairs) * real'(height) / real'(cycles);
      $display("frame4k_tb: frame %0d: %0d pairs in %0d cycles, %0.4f pixels a cycle, latency over two lines %0d",
               f, pairs * height, cycles, pixels_per_cycle, frame_worst[f]);
      if (pixels_per_cycle < worst_pixels)
        worst_pixels = pixels_per_cycle;
      if (frame_worst[f] > worst_latency)
        worst_latency = frame_worst[f];
    end
    if (frames_out > 0) begin
      $display("FIGURE pixels_per_cycle %0.4f", worst_pixels);
      $display("FIGURE latency_over_two_lines %0d", worst_latency);
      if (worst_pixels < 2.0)
        fail($sformatf("pixels_per_cycle %0.4f below 2.0", worst_pixels));
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("latency_over_two_lines %0d over %0d", worst_latency, LATENCY_LIMIT));
    end
    if (searches_done > 0)
      $display("FIGURE search_cycles_per_bin %0.2f", worst_per_bin);

    if (out_count != expect_count)
      fail($sformatf("%0d of %0d expected output pairs arrived", out_count, expect_count));
    if (in_frame + 1 != frames || frames_out != frames)
      fail($sformatf("%0d frames in and %0d out, expected %0d", in_frame + 1, frames_out, frames));
    if (searches_done != search_count)
      fail($sformatf("%0d searches completed, expected %0d", searches_done, search_count));
    if (sof_in_reset && sofs_in_reset != frames)
      fail($sformatf("%0d in_sofs taken in an AXI reset, expected %0d", sofs_in_reset, frames));
    $display("frame4k_tb: %0d cycles, %0d pairs in, %0d out, %0d mismatches, %0d latency samples, %0d searches, worst %0d cycles, %0d aborted",
             cycle, in_pairs, out_count, mismatches, latency_samples, searches_done, worst_search, aborts);
    if (errors == 0)
      $display("frame4k_tb: PASS");
    else
      $display("frame4k_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
