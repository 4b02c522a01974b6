// Self-checking top-level testbench of dbf, driven by the case files of the reference model
`timescale 1ns/1ps

module dbf_tb;

  // Case buffers
  localparam int PHASES_MAX = 64;
  localparam int REGS_MAX   = 4096;
  localparam int STIM_MAX   = 1 << 20;
  localparam int EXPECT_MAX = 1 << 20;
  localparam int CHECK_MAX  = 4096;

  // Frame tracking
  localparam int TRACK_MAX  = 1 << 20;
  localparam int FRAMES_MAX = 1024;

  // Limits
  localparam int LATENCY_LIMIT   = 20;
  localparam int SEARCH_PER_BIN  = 50;
  localparam int PITCH_MIN       = 48;
  localparam int PITCH_MAX       = 192;
  localparam int RESET_WAIT      = 400;
  localparam int STALL_LIMIT     = 400000;
  localparam int OUTPUT_WAIT     = 400000;
  localparam int AXI_WAIT        = 1000;

  // Register map
  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_CTRL          = 12'h004;
  localparam logic [11:0] A_UPDATE        = 12'h008;
  localparam logic [11:0] A_FRAME_SIZE    = 12'h00C;
  localparam logic [11:0] A_DETECT        = 12'h010;
  localparam logic [11:0] A_STRENGTH_Y0   = 12'h014;
  localparam logic [11:0] A_STRENGTH_Y1   = 12'h018;
  localparam logic [11:0] A_STRENGTH_C0   = 12'h01C;
  localparam logic [11:0] A_STRENGTH_C1   = 12'h020;
  localparam logic [11:0] A_DERING        = 12'h024;
  localparam logic [11:0] A_SEARCH_RANGE  = 12'h028;
  localparam logic [11:0] A_SEARCH_CTRL   = 12'h02C;
  localparam logic [11:0] A_MANUAL_COL    = 12'h030;
  localparam logic [11:0] A_MANUAL_ROW    = 12'h034;
  localparam logic [11:0] A_LOCK_STATUS   = 12'h040;
  localparam logic [11:0] A_COL_GRID      = 12'h044;
  localparam logic [11:0] A_ROW_GRID      = 12'h048;
  localparam logic [11:0] A_MEASURED_SIZE = 12'h04C;
  localparam logic [11:0] A_IRQ_STATUS    = 12'h050;
  localparam logic [11:0] A_IRQ_ENABLE    = 12'h054;
  localparam logic [11:0] A_GEOM_STATUS   = 12'h058;
  localparam logic [11:0] A_SEARCH_CYCLES = 12'h05C;
  localparam logic [31:0] ID_VALUE        = 32'h4442_4602;
  localparam logic [31:0] UPDATE_DONE     = 32'h0000_0020;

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

  // Run options
  string test_name;
  string case_name;
  string case_root;
  int    seed;
  real   period_ns;
  real   high_ns;
  real   low_ns;
  real   cycle_ns;
  real   drive_ns;
  bit    backpressure;
  bit    is_workload;
  int    watchdog_cycles;
  int    errors_max = 20;

  // Run state
  int    errors = 0;
  int    cycle = 0;
  int    axi_cycle = 0;
  int    phase;
  bit    started = 1'b0;
  bit    core_checks_on = 1'b0;
  bit    axi_checks_on = 1'b0;
  int    core_release_cycle;
  bit    divider_started = 1'b0;
  int    axi_release_cycle;
  int    mid_core_resets;
  int    mid_axi_resets;
  int    notes;

  // Pseudo-random sources, kept apart from $urandom so that the seed alone fixes a run
  logic [63:0] random_state;
  logic [63:0] sink_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic logic [31:0] sink_random();
    sink_state = sink_state ^ (sink_state << 13);
    sink_state = sink_state ^ (sink_state >> 7);
    sink_state = sink_state ^ (sink_state << 17);
    return sink_state[47:16];
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL [%0s] cycle %0d phase %0d: %0s", test_name, cycle, phase, message);
    if (errors >= errors_max) begin
      $display("BENCH FAIL [%0s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // A stalled stream leaves every later step to wait out its own time-out, so the run ends at the first
  function automatic void stall(input string message);
    fail(message);
    $display("BENCH FAIL [%0s] stopped at a stall", test_name);
    $finish;
  endfunction

  function automatic void note(input string message);
    notes = notes + 1;
    $display("note [%0s] cycle %0d phase %0d: %0s", test_name, cycle, phase, message);
  endfunction

  // Register defaults, field masks and the software view of the shadows

  function automatic logic [31:0] reg_default(input logic [11:0] address);
    case (address)
      A_CTRL:         return 32'h0000_000B;
      A_FRAME_SIZE:   return 32'h0870_0F00;
      A_DETECT:       return 32'h00A0_0004;
      A_STRENGTH_Y0:  return 32'h3221_1000;
      A_STRENGTH_Y1:  return 32'h6665_5443;
      A_STRENGTH_C0:  return 32'h2111_1000;
      A_STRENGTH_C1:  return 32'h4443_3322;
      A_DERING:       return 32'h0060_0018;
      A_SEARCH_RANGE: return 32'h00C0_0030;
      A_SEARCH_CTRL:  return 32'h0103_2341;
      A_MANUAL_COL:   return 32'h0000_4000;
      A_MANUAL_ROW:   return 32'h0000_4000;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] address);
    case (address)
      A_CTRL:         return 32'h0000_000F;
      A_FRAME_SIZE:   return 32'h0FFF_0FFF;
      A_DETECT:       return 32'h03FF_03FF;
      A_STRENGTH_Y0:  return 32'hFFFF_FFFF;
      A_STRENGTH_Y1:  return 32'hFFFF_FFFF;
      A_STRENGTH_C0:  return 32'hFFFF_FFFF;
      A_STRENGTH_C1:  return 32'hFFFF_FFFF;
      A_DERING:       return 32'h03FF_03FF;
      A_SEARCH_RANGE: return 32'h00FF_00FF;
      A_SEARCH_CTRL:  return 32'h0FFF_FFFF;
      A_MANUAL_COL:   return 32'h00FF_FF01;
      A_MANUAL_ROW:   return 32'h00FF_FF01;
      A_IRQ_ENABLE:   return 32'h0000_003F;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit is_shadowed(input logic [11:0] address);
    return address >= A_CTRL && address <= A_MANUAL_ROW && address != A_UPDATE && address[1:0] == 2'b00;
  endfunction

  logic [31:0] reg_value  [0:15];
  logic [31:0] core_value [0:15];
  logic [5:0]  irq_enable_value;
  bit          update_pending;
  bit          regs_dirty;
  bit          reload_request;
  int          sof_count;
  int          last_sof_cycle;

  function automatic logic [31:0] byte_merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int i = 0; i < 4; i++)
      if (strb[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic void shadow_axi_reset();
    for (int i = 0; i < 16; i++)
      reg_value[i] = reg_default(12'(4 * i));
    irq_enable_value = 6'd0;
    update_pending = 1'b1;
    regs_dirty = 1'b0;
  endfunction

  function automatic void shadow_core_reset();
    for (int i = 0; i < 16; i++)
      core_value[i] = reg_default(12'(4 * i));
    reload_request = 1'b1;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb);
    if (is_shadowed(address)) begin
      reg_value[address[5:2]] = byte_merge(reg_value[address[5:2]], data, strb) & reg_mask(address);
      regs_dirty = 1'b1;
      update_pending = 1'b0;
    end else if (address == A_UPDATE) begin
      if (strb[0] && data[0]) begin
        update_pending = 1'b1;
        regs_dirty = 1'b0;
      end
    end else if (address == A_IRQ_ENABLE) begin
      irq_enable_value = 6'(byte_merge({26'd0, irq_enable_value}, data, strb));
    end
  endfunction

  function automatic void shadow_frame_start();
    if (update_pending || (reload_request && !regs_dirty)) begin
      for (int i = 0; i < 16; i++)
        core_value[i] = reg_value[i];
      reload_request = 1'b0;
    end
    update_pending = 1'b0;
  endfunction

  function automatic int clamp_width(input logic [11:0] value);
    int w;
    w = int'(value);
    if (w < 16)
      w = 16;
    if (w > 3840)
      w = 3840;
    return w & ~1;
  endfunction

  function automatic int clamp_height(input logic [11:0] value);
    int h;
    h = int'(value);
    if (h < 8)
      h = 8;
    if (h > 2160)
      h = 2160;
    return h;
  endfunction

  function automatic int core_width();
    return clamp_width(core_value[A_FRAME_SIZE[5:2]][11:0]);
  endfunction

  function automatic int core_height();
    return clamp_height(core_value[A_FRAME_SIZE[5:2]][27:16]);
  endfunction

  // Clock, and port samples taken half a cycle before each core_clk edge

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
  logic        a_irq;

  // Outputs are read at the falling edge and used at the next rising edge, so the bench
  // never races the design's own flops, whatever the simulator's event order.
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
    a_irq       = irq;
  end

  // Case files

  logic [31:0] case_mem   [0:PHASES_MAX];
  logic [43:0] regs_mem   [0:REGS_MAX];
  logic [63:0] stim_mem   [0:STIM_MAX];
  logic [41:0] exp_mem    [0:EXPECT_MAX];
  logic [75:0] check_mem  [0:CHECK_MAX];
  int          phase_count;
  int          regs_count;
  int          stim_count;
  int          exp_count;
  int          check_count;

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  function automatic int entry_count(input logic [63:0] first, input int limit, input string name);
    if (^first === 1'bx) begin
      fail($sformatf("%0s: unreadable entry count", name));
      return 0;
    end
    if (first > 64'(limit)) begin
      fail($sformatf("%0s: %0d entries, the bench holds %0d", name, first, limit));
      return 0;
    end
    return int'(first);
  endfunction

  function automatic bit load_case();
    string name;
    name = case_file("case.hex");
    if (!file_exists(name)) begin
      fail($sformatf("missing case file %0s", name));
      return 1'b0;
    end
    case_mem[0] = 'x;
    $readmemh(name, case_mem);
    phase_count = entry_count(64'(case_mem[0]), PHASES_MAX, name);
    return phase_count > 0;
  endfunction

  function automatic bit load_phase(input int k);
    return load_set($sformatf("phase%0d", k));
  endfunction

  // The four files of a phase, or of a set that a test of the bench runs by itself
  function automatic bit load_set(input string prefix);
    string name;
    bit ok;
    ok = 1'b1;
    name = case_file({prefix, "_regs.hex"});
    if (file_exists(name)) begin
      regs_mem[0] = 'x;
      $readmemh(name, regs_mem);
      regs_count = entry_count(64'(regs_mem[0]), REGS_MAX, name);
    end else begin
      fail($sformatf("missing case file %0s", name));
      ok = 1'b0;
    end
    name = case_file({prefix, "_stim.hex"});
    if (file_exists(name)) begin
      stim_mem[0] = 'x;
      $readmemh(name, stim_mem);
      stim_count = entry_count(stim_mem[0], STIM_MAX, name);
    end else begin
      fail($sformatf("missing case file %0s", name));
      ok = 1'b0;
    end
    name = case_file({prefix, "_expect.hex"});
    if (file_exists(name)) begin
      exp_mem[0] = 'x;
      $readmemh(name, exp_mem);
      exp_count = entry_count(64'(exp_mem[0]), EXPECT_MAX, name);
    end else begin
      fail($sformatf("missing case file %0s", name));
      ok = 1'b0;
    end
    name = case_file({prefix, "_check.hex"});
    if (file_exists(name)) begin
      check_mem[0] = 'x;
      $readmemh(name, check_mem);
      check_count = entry_count(check_mem[0][63:0], CHECK_MAX, name);
    end else begin
      fail($sformatf("missing case file %0s", name));
      ok = 1'b0;
    end
    return ok;
  endfunction

  // Output compare and frame tracking

  // Compare modes: exact against exp_mem, or count only (outcome decided by the caller)
  localparam int COMPARE_EXACT = 0;
  localparam int COMPARE_COUNT = 1;

  int exp_index;
  int compare_mode;
  int outputs_counted;
  logic [41:0] counted_first [0:7];
  int in_transfers;
  int out_transfers;
  int last_output_cycle;

  // Cycle of every input pair of the current frames, tagged with the frame number
  int in_cycle [0:TRACK_MAX-1];
  int in_tag   [0:TRACK_MAX-1];

  // Per frame: geometry as loaded, whether the stream matched it, worst latency
  int frame_pairs   [0:FRAMES_MAX-1];
  int frame_rows    [0:FRAMES_MAX-1];
  bit frame_clean   [0:FRAMES_MAX-1];
  bit frame_measure [0:FRAMES_MAX-1];
  int frame_worst   [0:FRAMES_MAX-1];
  int frame_samples [0:FRAMES_MAX-1];

  bit in_frame_open;
  int in_frame;
  int in_row;
  int in_col;
  int next_frame;
  bit out_frame_open;
  int out_frame;
  int out_index;
  int next_out_frame;
  bit latency_off;
  bit out_ready_dropped;

  // First frame of the run, for the throughput figure
  int first_frame;
  int first_sof_cycle;
  int first_last_cycle;
  int first_pairs;

  // Results gathered over finished frames
  int worst_latency;
  int latency_frames;
  int latency_samples;

  function automatic void close_frame(input int f, input bit interrupted);
    int slot;
    slot = f % FRAMES_MAX;
    if (interrupted || in_row != frame_rows[slot])
      frame_clean[slot] = 1'b0;
  endfunction

  function automatic void finish_frame_latency(input int f);
    int slot;
    slot = f % FRAMES_MAX;
    if (frame_clean[slot] && frame_measure[slot] && frame_samples[slot] > 0) begin
      latency_frames = latency_frames + 1;
      latency_samples = latency_samples + frame_samples[slot];
      if (frame_worst[slot] > worst_latency)
        worst_latency = frame_worst[slot];
      if (!backpressure && frame_worst[slot] > LATENCY_LIMIT)
        fail($sformatf("frame %0d: output %0d cycles after its look-ahead input pair, limit %0d",
                       f, frame_worst[slot], LATENCY_LIMIT));
    end
  endfunction

  function automatic void track_input(input logic sof, input logic eol);
    int slot;
    int pairs;
    int index;
    in_transfers = in_transfers + 1;
    if (sof) begin
      if (in_frame_open)
        close_frame(in_frame, 1'b0);
      shadow_frame_start();
      sof_count = sof_count + 1;
      last_sof_cycle = cycle;
      in_frame = next_frame;
      next_frame = next_frame + 1;
      slot = in_frame % FRAMES_MAX;
      frame_pairs[slot] = core_width() / 2;
      frame_rows[slot] = core_height();
      frame_clean[slot] = 1'b1;
      frame_measure[slot] = !latency_off && !out_ready_dropped &&
                            frame_pairs[slot] * frame_rows[slot] <= TRACK_MAX;
      frame_worst[slot] = -1000000;
      frame_samples[slot] = 0;
      in_frame_open = 1'b1;
      in_row = 0;
      in_col = 0;
      if (first_frame < 0) begin
        first_frame = in_frame;
        first_sof_cycle = cycle;
      end
    end
    if (!in_frame_open)
      return;
    if (in_frame == first_frame) begin
      first_last_cycle = cycle;
      first_pairs = first_pairs + 1;
    end
    slot = in_frame % FRAMES_MAX;
    pairs = frame_pairs[slot];
    if (in_row >= frame_rows[slot]) begin
      frame_clean[slot] = 1'b0;
      return;
    end
    if (in_col < pairs) begin
      index = in_row * pairs + in_col;
      if (index < TRACK_MAX) begin
        in_cycle[index] = cycle;
        in_tag[index] = in_frame;
      end
    end
    in_col = in_col + 1;
    if (eol) begin
      if (in_col != pairs)
        frame_clean[slot] = 1'b0;
      in_row = in_row + 1;
      in_col = 0;
    end else if (in_col >= pairs) begin
      frame_clean[slot] = 1'b0;
    end
  endfunction

  function automatic void track_output(input logic sof, input logic eol);
    int slot;
    int pairs;
    int rows;
    int x;
    int y;
    int index;
    int latency;
    if (sof) begin
      if (out_frame_open)
        finish_frame_latency(out_frame);
      out_frame = next_out_frame;
      next_out_frame = next_out_frame + 1;
      out_index = 0;
      out_frame_open = 1'b1;
    end
    if (!out_frame_open)
      return;
    slot = out_frame % FRAMES_MAX;
    pairs = frame_pairs[slot];
    rows = frame_rows[slot];
    x = out_index % pairs;
    y = out_index / pairs;
    out_index = out_index + 1;
    if (out_frame >= next_frame || pairs <= 0)
      return;
    // A frame whose output rows disagree with the bench's view of its geometry is not measured
    if (eol != (x == pairs - 1))
      frame_measure[slot] = 1'b0;
    if (out_ready_dropped)
      frame_measure[slot] = 1'b0;
    if (y > rows - 3 || !frame_measure[slot])
      return;
    index = (y + 2) * pairs + ((x + 2 < pairs - 1) ? x + 2 : pairs - 1);
    if (index >= TRACK_MAX || in_tag[index] != out_frame)
      return;
    latency = cycle - in_cycle[index];
    frame_samples[slot] = frame_samples[slot] + 1;
    if (latency > frame_worst[slot])
      frame_worst[slot] = latency;
  endfunction

  function automatic void check_output();
    logic [41:0] got;
    got = {c_out_sof, c_out_eol, c_out_data};
    out_transfers = out_transfers + 1;
    last_output_cycle = cycle;
    if (compare_mode == COMPARE_COUNT) begin
      if (outputs_counted < 8)
        counted_first[outputs_counted] = got;
      outputs_counted = outputs_counted + 1;
    end else if (exp_index > exp_count) begin
      fail($sformatf("unexpected output pair sof=%b eol=%b data=%010h after the %0d expected",
                     c_out_sof, c_out_eol, c_out_data, exp_count));
    end else begin
      if (got !== exp_mem[exp_index]) begin
        fail($sformatf("output %0d of %0d: got sof=%b eol=%b data=%010h, expected sof=%b eol=%b data=%010h",
                       exp_index, exp_count, got[41], got[40], got[39:0],
                       exp_mem[exp_index][41], exp_mem[exp_index][40], exp_mem[exp_index][39:0]));
      end
      exp_index = exp_index + 1;
    end
    track_output(c_out_sof, c_out_eol);
  endfunction

  function automatic void core_reset_bookkeeping();
    if (in_frame_open)
      close_frame(in_frame, 1'b1);
    if (out_frame_open)
      finish_frame_latency(out_frame);
    for (int f = next_out_frame; f < next_frame; f++) begin
      frame_clean[f % FRAMES_MAX] = 1'b0;
    end
    in_frame_open = 1'b0;
    out_frame_open = 1'b0;
    next_out_frame = next_frame;
    shadow_core_reset();
  endfunction

  // Core-side monitor: transfers, reset behaviour, hold under backpressure

  bit          core_reset_prev = 1'b1;
  bit          hold_pending;
  logic [41:0] hold_value;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (started) begin
      // in_ready and out_valid stay low from the first edge that sees core reset
      if (core_checks_on && !core_reset_prev) begin
        if (c_in_ready !== 1'b0)
          fail("in_ready high during core reset");
        if (c_out_valid !== 1'b0)
          fail("out_valid high during core reset");
      end
      if (core_checks_on && $isunknown({c_in_ready, c_out_valid}))
        fail($sformatf("unknown in_ready=%b out_valid=%b after reset", c_in_ready, c_out_valid));
      if (core_checks_on && c_out_valid === 1'b1 && $isunknown({c_out_sof, c_out_eol, c_out_data}))
        fail("unknown output pair with out_valid");

      // Output held while the sink waits
      if (core_checks_on && hold_pending && core_reset_prev) begin
        if (c_out_valid !== 1'b1)
          fail("out_valid dropped before the pair was taken");
        else if ({c_out_sof, c_out_eol, c_out_data} !== hold_value)
          fail($sformatf("output pair changed while out_ready low: %h to %h",
                         hold_value, {c_out_sof, c_out_eol, c_out_data}));
      end
      hold_pending = c_out_valid === 1'b1 && out_ready === 1'b0;
      hold_value = {c_out_sof, c_out_eol, c_out_data};

      if (core_checks_on && core_rst_n && in_valid && c_in_ready === 1'b1)
        track_input(in_sof, in_eol);
      if (core_checks_on && c_out_valid === 1'b1 && out_ready)
        check_output();
      if (!out_ready)
        out_ready_dropped = 1'b1;
    end
    core_reset_prev = core_rst_n;
  end

  // Sink: out_ready high, or random in bursts of varying duty under backpressure
  int sink_duty;

  initial begin
    #(0.002);
    while (backpressure) begin
      @(posedge core_clk);
      #(drive_ns);
      if (cycle % 512 == 0)
        sink_duty = 1 + sink_random() % 4;
      out_ready = (sink_random() % 4) < sink_duty;
    end
  end

  // AXI-side monitor: reset behaviour, unknowns, responses held until taken. The readies may be
  // combinational, so they are judged from the second edge in reset on.

  bit          axi_reset_prev = 1'b1;
  bit          rhold_pending;
  logic [33:0] rhold_value;
  bit          bhold_pending;
  logic [1:0]  bhold_value;

  // irq after each axi_clk edge and the core cycle of each edge, for the tests that time the acknowledge
  localparam int EDGE_LOG = 256;
  logic        irq_after_edge [0:EDGE_LOG-1];
  int          edge_cycle     [0:EDGE_LOG-1];
  logic        irq_level = 1'b0;
  int          irq_rises;
  int          irq_falls;
  int          irq_rise_edge;
  int          irq_fall_edge;

  always @(posedge axi_clk_out) begin
    axi_cycle = axi_cycle + 1;

    // a_irq was sampled before this edge, so it is irq after the previous one
    edge_cycle[axi_cycle % EDGE_LOG] = cycle;
    irq_after_edge[(axi_cycle - 1) % EDGE_LOG] = a_irq;
    if (a_irq === 1'b1 && irq_level !== 1'b1) begin
      irq_rises = irq_rises + 1;
      irq_rise_edge = axi_cycle - 1;
    end
    if (a_irq !== 1'b1 && irq_level === 1'b1) begin
      irq_falls = irq_falls + 1;
      irq_fall_edge = axi_cycle - 1;
    end
    irq_level = a_irq;

    if (started && axi_checks_on) begin
      if (!axi_reset_prev && !s_axi_aresetn) begin
        if ({a_awready, a_wready, a_arready} !== 3'b000)
          fail($sformatf("AXI ready high during AXI reset: aw=%b w=%b ar=%b", a_awready, a_wready, a_arready));
        if ({a_bvalid, a_rvalid} !== 2'b00)
          fail($sformatf("AXI response valid during AXI reset: b=%b r=%b", a_bvalid, a_rvalid));
      end
      if ($isunknown({a_awready, a_wready, a_arready, a_bvalid, a_rvalid, a_irq}))
        fail($sformatf("unknown AXI control or irq: aw=%b w=%b ar=%b b=%b r=%b irq=%b",
                       a_awready, a_wready, a_arready, a_bvalid, a_rvalid, a_irq));
      if (rhold_pending && axi_reset_prev && s_axi_aresetn) begin
        if (a_rvalid !== 1'b1 || {a_rresp, a_rdata} !== rhold_value)
          fail("read response changed before it was taken");
      end
      if (bhold_pending && axi_reset_prev && s_axi_aresetn) begin
        if (a_bvalid !== 1'b1 || a_bresp !== bhold_value)
          fail("write response changed before it was taken");
      end
    end
    rhold_pending = a_rvalid === 1'b1 && !s_axi_rready;
    rhold_value = {a_rresp, a_rdata};
    bhold_pending = a_bvalid === 1'b1 && !s_axi_bready;
    bhold_value = a_bresp;
    axi_reset_prev = s_axi_aresetn;
  end

  // AXI master

  bit axi_lock;
  bit axi_random_ready;
  int last_write_cycle;

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge axi_clk_out);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  task automatic axi_align();
    @(posedge axi_clk_out);
    #(drive_ns);
  endtask

  function automatic logic response_ready();
    if (axi_random_ready)
      return random32() % 3 != 0;
    return 1'b1;
  endfunction

  task automatic axi_idle_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr  = 12'(random32());
    s_axi_wdata   = random32();
    s_axi_wstrb   = 4'(random32());
    s_axi_araddr  = 12'(random32());
  endtask

  // Write; 'now' starts at once (the caller stands at a drive point), else after the next axi_clk edge
  task automatic engine_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                              input bit now, output int done_cycle);
    bit aw_done;
    bit w_done;
    bit got;
    logic [1:0] response;
    int waited;
    if (!now)
      axi_align();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk_out);
      if (s_axi_awvalid && a_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && a_wready === 1'b1)
        w_done = 1'b1;
      #(drive_ns);
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random32());
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
      end
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI write to %03h not accepted", address));
        axi_idle_inputs();
        done_cycle = axi_cycle;
        return;
      end
    end
    done_cycle = axi_cycle;
    last_write_cycle = cycle;
    shadow_write(address, data, strb);
    got = 1'b0;
    waited = 0;
    response = 2'b00;
    while (!got) begin
      s_axi_bready = response_ready();
      @(posedge axi_clk_out);
      got = a_bvalid === 1'b1 && s_axi_bready;
      response = a_bresp;
      #(drive_ns);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI write to %03h got no response", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
    if (got && response !== 2'b00)
      fail($sformatf("AXI write to %03h: response %b, expected OKAY", address, response));
  endtask

  // One process runs every access, and the tasks below only hand it a request. Verilator copies a
  // task into each place that calls it, so this keeps the bench small enough to compile quickly.
  localparam int AXI_WRITE = 1;
  localparam int AXI_READ  = 2;

  int          axi_request;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  bit          request_now;
  logic [31:0] reply_data;
  int          reply_cycle;

  initial begin
    axi_request = 0;
    forever begin
      wait (axi_request != 0);
      if (axi_request == AXI_WRITE)
        engine_write(request_address, request_data, request_strb, request_now, reply_cycle);
      else
        engine_read(request_address, request_now, reply_data, reply_cycle);
      axi_request = 0;
    end
  end

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                                input bit now, output int done_cycle);
    request_address = address;
    request_data = data;
    request_strb = strb;
    request_now = now;
    axi_request = AXI_WRITE;
    wait (axi_request == 0);
    done_cycle = reply_cycle;
  endtask

  task automatic axi_read_full(input logic [11:0] address, input bit now, output logic [31:0] data,
                               output int ar_cycle);
    request_address = address;
    request_now = now;
    axi_request = AXI_READ;
    wait (axi_request == 0);
    data = reply_data;
    ar_cycle = reply_cycle;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int done_cycle;
    axi_write_full(address, data, 4'hF, 1'b0, done_cycle);
  endtask

  task automatic engine_read(input logic [11:0] address, input bit now, output logic [31:0] data,
                             output int ar_cycle);
    bit got;
    int waited;
    logic irq_at_request;
    logic irq_at_data;
    logic irq_after;
    logic [1:0] response;
    logic expected_irq;
    int request_sofs;
    int request_resets;
    int request_cycle;
    if (!now)
      axi_align();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    got = 1'b0;
    waited = 0;
    while (!got) begin
      @(posedge axi_clk_out);
      got = a_arready === 1'b1;
      irq_at_request = a_irq;
      #(drive_ns);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI read of %03h not accepted", address));
        axi_idle_inputs();
        data = 'x;
        ar_cycle = axi_cycle;
        return;
      end
    end
    ar_cycle = axi_cycle;
    request_sofs = sof_count;
    request_resets = core_resets;
    request_cycle = cycle;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random32());
    got = 1'b0;
    waited = 0;
    data = 'x;
    response = 2'b00;
    while (!got) begin
      s_axi_rready = response_ready();
      @(posedge axi_clk_out);
      got = a_rvalid === 1'b1 && s_axi_rready;
      data = a_rdata;
      response = a_rresp;
      irq_at_data = a_irq;
      #(drive_ns);
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("AXI read of %03h got no data", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
    if (!got)
      return;
    if (response !== 2'b00)
      fail($sformatf("AXI read of %03h: response %b, expected OKAY", address, response));
    if ($isunknown(data))
      fail($sformatf("AXI read of %03h returned unknown bits %h", address, data));
    if (address == A_LOCK_STATUS)
      observe_search(data[2], request_sofs, request_resets, request_cycle);
    // irq is a flop behind IRQ_STATUS, so it may trail the read data by a cycle
    if (address == A_IRQ_STATUS) begin
      @(posedge axi_clk_out);
      irq_after = a_irq;
      #(drive_ns);
      expected_irq = |(data[5:0] & irq_enable_value);
      if (irq_at_request !== expected_irq && irq_at_data !== expected_irq && irq_after !== expected_irq)
        fail($sformatf("irq=%b with IRQ_STATUS=%h and IRQ_ENABLE=%h", irq_at_data, data, irq_enable_value));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int ar_cycle;
    axi_read_full(address, 1'b0, data, ar_cycle);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%0s: read %03h = %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // Search watch: SEARCH_CYCLES after every completed search

  bit watch_on;
  bit abort_is_error;
  int searches_checked;
  int searches_aborted;
  int busy_start_cycle;
  int busy_start_sof;
  int busy_start_resets;
  int busy_width;
  int busy_height;
  bit busy_seen;
  int busy_last_cycle;
  int busy_floor_cycle;
  int idle_last_cycle;
  int busy_last_sof;
  int searches_unsure;
  bit check_pending;
  bit unsure_pending;
  int unsure_width;
  int unsure_height;
  int check_resets;
  int check_width;
  int check_height;
  int check_low;
  int check_high;
  int core_resets;

  // Bins of the searched frame, W + H at the size the core loaded
  function automatic int search_bins(input int width, input int height);
    return width + height;
  endfunction

  // Planned length over the full pitch range: per axis a scaling pass over the words, then for every
  // pitch the words, n/8 cycles of bucket scan and 8 of pipeline
  function automatic int planned_search_cycles(input int width, input int height);
    int words;
    int total;
    total = 0;
    for (int axis = 0; axis < 2; axis++) begin
      words = (axis == 0) ? (width + 7) / 8 : (height + 4) / 5;
      total = total + words;
      for (int pitch = PITCH_MIN; pitch <= PITCH_MAX; pitch++)
        total = total + words + (pitch + 7) / 8 + 8;
    end
    return total;
  endfunction

  // The requirement is 50 cycles a bin. Below about 160x90 the planned length is longer than that, and
  // the fail check and every wait for a search take the planned length there instead. The figure
  // always divides by W + H, so small frames show against the requirement in the goal.
  function automatic int search_bound(input int width, input int height);
    int required;
    int planned;
    required = SEARCH_PER_BIN * search_bins(width, height);
    planned = planned_search_cycles(width, height);
    return (planned > required) ? planned : required;
  endfunction

  real worst_per_bin;
  int  worst_width;
  int  worst_height;

  // Every read of LOCK_STATUS, the watch's own and those of the tests, follows SEARCH_BUSY. A search
  // with an in_sof accepted while it was seen busy was aborted. One with an in_sof between the last
  // busy and the first idle read may have ended either way, so SEARCH_ABORT is read for it.
  function automatic void observe_search(input logic busy, input int sofs, input int resets, input int when);
    if (busy === 1'b1) begin
      if (!busy_seen || resets != busy_start_resets) begin
        busy_seen = 1'b1;
        busy_start_cycle = when;
        busy_floor_cycle = idle_last_cycle;
        busy_start_sof = sofs;
        busy_start_resets = resets;
        busy_width = core_width();
        busy_height = core_height();
      end
      busy_last_cycle = when;
      busy_last_sof = sofs;
    end else if (busy === 1'b0 && !busy_seen) begin
      idle_last_cycle = when;
    end else if (busy === 1'b0 && busy_seen) begin
      busy_seen = 1'b0;
      idle_last_cycle = when;
      if (resets != busy_start_resets)
        return;
      if (busy_last_sof != busy_start_sof) begin
        searches_aborted = searches_aborted + 1;
        $display("dbf_tb: search of %0dx%0d aborted by in_sof after more than %0d cycles", busy_width,
                 busy_height, busy_last_cycle - busy_start_cycle);
        if (abort_is_error)
          fail($sformatf("search aborted by in_sof after more than %0d cycles (bound %0d for %0dx%0d)",
                         busy_last_cycle - busy_start_cycle, search_bound(busy_width, busy_height), busy_width,
                         busy_height));
      end else if (sofs != busy_last_sof) begin
        searches_unsure = searches_unsure + 1;
        unsure_pending = 1'b1;
        unsure_width = busy_width;
        unsure_height = busy_height;
      end else begin
        check_pending = 1'b1;
        check_resets = resets;
        check_width = busy_width;
        check_height = busy_height;
        check_low = busy_last_cycle - busy_start_cycle;
        check_high = when - busy_floor_cycle;
      end
    end
  endfunction

  task automatic search_watch();
    logic [31:0] status;
    logic [31:0] cycles_value;
    int bound;
    real per_bin;
    forever begin
      #(64 * cycle_ns);
      if (!watch_on || !s_axi_aresetn || !core_rst_n)
        continue;
      axi_acquire();
      // A core reset since the search ended has cleared SEARCH_CYCLES
      if (check_pending && check_resets != core_resets)
        check_pending = 1'b0;
      if (unsure_pending) begin
        unsure_pending = 1'b0;
        axi_read(A_IRQ_STATUS, status);
        if (status[2] === 1'b1 && abort_is_error)
          fail($sformatf("SEARCH_ABORT set after a search of %0dx%0d", unsure_width, unsure_height));
      end else if (check_pending) begin
        check_pending = 1'b0;
        axi_read(A_SEARCH_CYCLES, cycles_value);
        bound = search_bound(check_width, check_height);
        searches_checked = searches_checked + 1;
        per_bin = real'(cycles_value[19:0]) / real'(search_bins(check_width, check_height));
        if (per_bin > worst_per_bin) begin
          worst_per_bin = per_bin;
          worst_width = check_width;
          worst_height = check_height;
        end
        $display("dbf_tb: search %0d of %0dx%0d: SEARCH_CYCLES %0d, %0.2f a bin, bound %0d, busy seen for %0d to %0d cycles",
                 searches_checked, check_width, check_height, cycles_value[19:0], per_bin, bound, check_low,
                 check_high);
        if (cycles_value[31:20] !== 12'd0)
          fail($sformatf("SEARCH_CYCLES has bits above 19: %08h", cycles_value));
        if (int'(cycles_value[19:0]) > bound)
          fail($sformatf("SEARCH_CYCLES %0d over the bound of %0d for %0dx%0d",
                         cycles_value[19:0], bound, check_width, check_height));
        // the count may leave out the clear sweep after the search
        if (int'(cycles_value[19:0]) > check_high || int'(cycles_value[19:0]) + 300 < check_low)
          fail($sformatf("SEARCH_CYCLES %0d against a busy time of %0d to %0d cycles",
                         cycles_value[19:0], check_low, check_high));
      end else begin
        axi_read(A_LOCK_STATUS, status);
      end
      axi_release();
    end
  endtask

  // Pixel input driver

  task automatic input_idle();
    in_valid = 1'b0;
    in_data  = {random32(), 8'(random32())};
    in_sof   = random32() % 2 == 0;
    in_eol   = random32() % 2 == 0;
  endtask

  // Present one pair and hold it until taken; returns at the drive point after the transfer
  task automatic send_pair(input logic sof, input logic eol, input logic [39:0] data, output bit ok);
    int waited;
    in_valid = 1'b1;
    in_sof   = sof;
    in_eol   = eol;
    in_data  = data;
    waited = 0;
    ok = 1'b1;
    do begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > STALL_LIMIT) begin
        stall($sformatf("input pair not taken for %0d cycles", STALL_LIMIT));
        ok = 1'b0;
        break;
      end
    end while (!(core_rst_n && c_in_ready === 1'b1));
    #(drive_ns);
  endtask

  // Long waits are timed rather than counted edge by edge, which keeps the bench's share of the run small
  task automatic idle_cycles(input int count);
    input_idle();
    if (count > 0)
      #(count * cycle_ns);
  endtask

  task automatic wait_after_reset();
    int ready_cycle;
    ready_cycle = core_release_cycle + RESET_WAIT + 2;
    if (axi_release_cycle + RESET_WAIT + 2 > ready_cycle)
      ready_cycle = axi_release_cycle + RESET_WAIT + 2;
    if (cycle < ready_cycle)
      idle_cycles(ready_cycle - cycle);
  endtask

  // Resets

  bit traffic_park;
  bit traffic_parked;
  bit traffic_go;
  bit traffic_done;
  bit traffic_has_lock;
  int core_reset_axi_cycle;
  int core_reset_edge;
  bit core_in_reset;

  function automatic bit status_reset_value(input logic [11:0] address, input logic [31:0] data);
    case (address)
      A_LOCK_STATUS, A_COL_GRID, A_ROW_GRID, A_MEASURED_SIZE, A_SEARCH_CYCLES:
        return data === 32'd0;
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic traffic_read(input int step, input bit now);
    logic [11:0] address;
    logic [31:0] data;
    int ar_cycle;
    case (step % 7)
      0: address = A_ID;
      1: address = A_LOCK_STATUS;
      2: address = A_COL_GRID;
      3: address = A_ROW_GRID;
      4: address = A_MEASURED_SIZE;
      5: address = A_SEARCH_CYCLES;
      default: address = A_IRQ_STATUS;
    endcase
    axi_read_full(address, now, data, ar_cycle);
    if (address == A_ID && data !== ID_VALUE)
      fail($sformatf("ID read %08h around a core reset", data));
    // The status fields read 0 from the RVALID edge r+2 or r+3 on, where r is the first core edge that
    // samples the reset low, so from every address edge at r or later
    if (core_reset_axi_cycle >= 0 && edge_cycle[ar_cycle % EDGE_LOG] >= core_reset_edge &&
        !status_reset_value(address, data))
      fail($sformatf("status %03h reads %08h with its address taken at core edge %0d, the reset sampled from %0d, expected its reset value 0",
                     address, data, edge_cycle[ar_cycle % EDGE_LOG], core_reset_edge));
  endtask

  // AXI accesses that run across a core reset and start again in its first cycle after
  task automatic core_reset_traffic();
    int step;
    logic [5:0] saved_enable;
    axi_acquire();
    traffic_has_lock = 1'b1;
    step = 0;
    while (!traffic_park) begin
      traffic_read(step, 1'b0);
      step = step + 1;
      if (core_in_reset && step % 11 == 5) begin
        saved_enable = irq_enable_value;
        axi_write(A_IRQ_ENABLE, 32'h3F);
        expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE during core reset");
        traffic_read(6, 1'b0);
        axi_write(A_IRQ_ENABLE, {26'd0, saved_enable});
      end
    end
    traffic_parked = 1'b1;
    wait (traffic_go);
    traffic_read(1, 1'b1);
    for (int i = 0; i < 8; i++)
      traffic_read(i, 1'b0);
    traffic_has_lock = 1'b0;
    axi_release();
    traffic_done = 1'b1;
  endtask

  // Core reset alone; the caller stands at a drive point with or without a pair presented
  task automatic core_reset_pulse(input bit traffic_running);
    int waited;
    bit taken;
    if (!traffic_running) begin
      traffic_park = 1'b0;
      traffic_parked = 1'b0;
      traffic_go = 1'b0;
      traffic_done = 1'b0;
      core_reset_axi_cycle = -1;
      fork
        core_reset_traffic();
      join_none
      wait (traffic_has_lock);
      repeat (6)
        @(posedge core_clk);
      #(drive_ns);
    end

    // Requests stay presented while in reset and must not be taken
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_resets = core_resets + 1;
    in_valid = 1'b1;
    in_sof = 1'b1;
    in_eol = 1'b0;
    in_data = {random32(), 8'(random32())};
    core_reset_axi_cycle = axi_cycle;
    core_reset_edge = cycle + 1;
    core_reset_bookkeeping();
    repeat (40)
      @(posedge core_clk);
    #(drive_ns);
    traffic_park = 1'b1;
    wait (traffic_parked);

    // Release, with a pair and an AXI read presented in the first cycle after
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    in_valid = 1'b1;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_data = {random32(), 8'(random32())};
    traffic_go = 1'b1;
    core_release_cycle = cycle;
    waited = 0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge core_clk);
      taken = core_rst_n && c_in_ready === 1'b1;
      waited = waited + 1;
      if (waited > 8 && !taken) begin
        fail("input pair presented at the end of core reset not taken within 8 cycles");
        break;
      end
    end
    #(drive_ns);
    input_idle();
    wait (traffic_done);
    core_reset_axi_cycle = -1;
  endtask

  // AXI reset alone; the pixel stream may keep running meanwhile
  bit axi_reset_busy;
  int axi_reset_sof;

  task automatic axi_reset_pulse();
    logic [31:0] data;
    int ar_cycle;
    axi_reset_busy = 1'b1;
    axi_acquire();
    axi_align();
    s_axi_aresetn = 1'b0;
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (3)
      axi_align();

    // Requests presented in reset must not be taken, a write of CTRL among them
    s_axi_awaddr  = A_CTRL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h0000_0004;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = A_ID;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    repeat (5)
      axi_align();
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (2)
      axi_align();

    // Release with a read presented in the first cycle after
    s_axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    shadow_axi_reset();
    axi_reset_sof = sof_count;
    axi_read_full(A_ID, 1'b1, data, ar_cycle);
    if (data !== ID_VALUE)
      fail($sformatf("ID read %08h in the first cycle after AXI reset", data));
    check_defaults("after AXI reset");
    axi_release();
    axi_reset_busy = 1'b0;
  endtask

  task automatic check_defaults(input string what);
    logic [31:0] data;
    for (int a = 4; a <= 'h34; a += 4) begin
      if (12'(a) == A_UPDATE)
        continue;
      expect_read(12'(a), 32'hFFFF_FFFF, reg_default(12'(a)), what);
    end
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
    expect_read(A_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    axi_read(A_UPDATE, data);
    if (sof_count == axi_reset_sof && data !== 32'h1)
      fail($sformatf("%0s: UPDATE reads %08h, expected a pending load (1)", what, data));
    if (data[31:1] !== 31'd0)
      fail($sformatf("%0s: UPDATE reads %08h, bits above 0 set", what, data));
  endtask

  // Both resets, as at power-up: core released first, AXI 6 axi_clk cycles later
  task automatic both_resets();
    logic [31:0] data;
    int ar_cycle;
    axi_acquire();
    axi_align();
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    core_resets = core_resets + 1;
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    in_valid = 1'b1;
    in_sof = 1'b1;
    in_data = {random32(), 8'(random32())};
    core_reset_bookkeeping();
    repeat (24)
      @(posedge core_clk);
    #(drive_ns);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    input_idle();
    core_release_cycle = cycle;
    repeat (6)
      axi_align();
    s_axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    shadow_axi_reset();
    axi_reset_sof = sof_count;
    axi_read_full(A_ID, 1'b1, data, ar_cycle);
    if (data !== ID_VALUE)
      fail($sformatf("ID read %08h in the first cycle after reset", data));
    check_defaults("after both resets");
    axi_release();
  endtask

  // Phases

  // Sends the phase's stimulus. Stops early when a mid-traffic core reset cuts it.
  task automatic send_stimulus(input int interrupt_at, input bit interrupt_core, input bit interrupt_axi,
                               output bit cut);
    logic [63:0] entry;
    int idle;
    int sent;
    bit ok;
    cut = 1'b0;
    sent = 0;
    if (interrupt_at != 0 && interrupt_core) begin
      traffic_park = 1'b0;
      traffic_parked = 1'b0;
      traffic_go = 1'b0;
      traffic_done = 1'b0;
      core_reset_axi_cycle = -1;
      fork
        core_reset_traffic();
      join_none
    end
    for (int i = 1; i <= stim_count; i++) begin
      entry = stim_mem[i];
      if ($isunknown(entry)) begin
        fail($sformatf("stimulus entry %0d unreadable", i));
        break;
      end
      idle = int'(entry[63:44]);
      if (idle > 0)
        idle_cycles(idle);
      if (entry[42])
        continue;
      send_pair(entry[41], entry[40], entry[39:0], ok);
      if (!ok)
        break;
      sent = sent + 1;
      if (interrupt_at != 0 && sent == interrupt_at) begin
        if (interrupt_core) begin
          wait (traffic_has_lock);
          mid_core_resets = mid_core_resets + 1;
          $display("dbf_tb: core reset after %0d transfers of phase %0d", sent, phase);
          core_reset_pulse(1'b1);
          if (interrupt_axi)
            axi_reset_pulse();
          cut = 1'b1;
          return;
        end
        if (interrupt_axi) begin
          mid_axi_resets = mid_axi_resets + 1;
          $display("dbf_tb: AXI reset after %0d transfers of phase %0d, stream continues", sent, phase);
          fork
            axi_reset_pulse();
          join_none
        end
      end
    end
    input_idle();
    if (interrupt_at != 0 && sent < interrupt_at)
      fail($sformatf("case asks for a reset after %0d transfers, the phase has %0d", interrupt_at, sent));
  endtask

  task automatic wait_outputs();
    int last_count;
    int quiet;
    last_count = exp_index;
    quiet = 0;
    while (exp_index <= exp_count) begin
      #(16 * cycle_ns);
      if (exp_index != last_count) begin
        last_count = exp_index;
        quiet = 0;
      end else begin
        quiet = quiet + 16;
      end
      if (quiet > OUTPUT_WAIT) begin
        stall($sformatf("only %0d of %0d expected output pairs arrived", exp_index - 1, exp_count));
        break;
      end
    end
  endtask

  task automatic write_regs();
    logic [63:0] entry;
    for (int i = 1; i <= regs_count; i++) begin
      entry = 64'(regs_mem[i]);
      axi_acquire();
      axi_write(entry[43:32], entry[31:0]);
      axi_release();
    end
  endtask

  task automatic read_checks();
    logic [75:0] entry;
    logic [31:0] data;
    for (int i = 1; i <= check_count; i++) begin
      entry = check_mem[i];
      axi_acquire();
      axi_read(entry[75:64], data);
      axi_release();
      if ((data & entry[63:32]) !== entry[31:0])
        fail($sformatf("check %0d: %03h reads %08h, (read & %08h) should be %08h",
                       i, entry[75:64], data, entry[63:32], entry[31:0]));
    end
  endtask

  task automatic run_case();
    logic [31:0] word;
    logic [31:0] next_word;
    int interrupt_at;
    bit cut;
    bit reset_done;
    if (!load_case())
      return;
    reset_done = 1'b1;
    for (int k = 0; k < phase_count; k++) begin
      phase = k;
      word = case_mem[k + 1];
      next_word = (k + 1 < phase_count) ? case_mem[k + 2] : 32'd0;
      if ($isunknown(word)) begin
        fail($sformatf("case word of phase %0d unreadable", k));
        return;
      end

      // Resets between phases, unless power-up or a mid-traffic reset already gave them
      if (!reset_done) begin
        wait (!axi_reset_busy);
        if (word[0] && word[1]) begin
          both_resets();
        end else if (word[0]) begin
          core_reset_pulse(1'b0);
        end else if (word[1]) begin
          axi_reset_pulse();
        end
      end
      reset_done = 1'b0;

      if (!load_phase(k))
        return;
      $display("dbf_tb: phase %0d: %0d writes, %0d stimulus entries, %0d outputs, %0d checks",
               k, regs_count, stim_count, exp_count, check_count);
      write_regs();
      wait_after_reset();

      interrupt_at = int'(word[31:8]);
      if (interrupt_at != 0 && !next_word[0] && !next_word[1]) begin
        fail($sformatf("phase %0d asks for a mid-traffic reset but the next phase has none", k));
        interrupt_at = 0;
      end
      exp_index = 1;
      compare_mode = COMPARE_EXACT;
      send_stimulus(interrupt_at, next_word[0], next_word[1], cut);
      if (cut) begin
        $display("dbf_tb: phase %0d cut by core reset, %0d of %0d outputs compared", k, exp_index - 1, exp_count);
        exp_count = exp_index - 1;
      end else begin
        wait_outputs();
      end
      wait (!axi_reset_busy);
      read_checks();
      if (interrupt_at != 0)
        reset_done = 1'b1;
    end
    phase = phase_count;
  endtask

  // Register tests of the registers run, on frames built by the bench

  logic [11:0] unmapped    [0:5] = '{12'h038, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
  logic [11:0] status_regs [0:4] = '{A_LOCK_STATUS, A_COL_GRID, A_ROW_GRID, A_MEASURED_SIZE, A_SEARCH_CYCLES};
  int same_cycle_collisions;
  int clear_set_trials;
  int clear_outcomes;
  int set_outcomes;
  int update_new_first;

  // Frames built by the bench take their size from these variables rather than from constants, so
  // that Verilator keeps the loops rolled instead of copying them out at every call
  int build_pairs;
  int build_rows;

  // Bypass frames: the output is the repaired input, built here
  task automatic bench_frame(input int width, input int height, input int short_row, input int long_row,
                             input int gap);
    stim_count = 0;
    exp_count = 0;
    bench_frame_add(width, height, short_row, long_row, gap, 0);
  endtask

  // Appends a frame, with a short or a long row if asked and 'extra' whole lines after it
  task automatic bench_frame_add(input int width, input int height, input int short_row, input int long_row,
                                 input int gap, input int extra);
    int pairs;
    int length;
    logic [39:0] data;
    logic [39:0] last;
    build_pairs = width / 2;
    build_rows = height + extra;
    pairs = build_pairs;
    for (int y = 0; y < build_rows; y++) begin
      length = pairs;
      if (y == short_row)
        length = pairs - 3;
      if (y == long_row)
        length = pairs + 2;
      for (int x = 0; x < length; x++) begin
        data = {random32(), 8'(random32())};
        stim_count = stim_count + 1;
        stim_mem[stim_count] = {20'((x == 0 && y > 0) ? gap : 0), 1'b0, 1'b0, 1'(x == 0 && y == 0),
                                1'(x == length - 1), data};
        if (x < pairs && y < height) begin
          exp_count = exp_count + 1;
          exp_mem[exp_count] = {1'(x == 0 && y == 0), 1'(x == pairs - 1), data};
        end
        last = data;
      end
      for (int x = length; x < pairs && y < height; x++) begin
        exp_count = exp_count + 1;
        exp_mem[exp_count] = {1'b0, 1'(x == pairs - 1), last};
      end
    end
  endtask

  task automatic run_bench_frame();
    bit cut;
    exp_index = 1;
    send_stimulus(0, 1'b0, 1'b0, cut);
    wait_outputs();
  endtask

  // Write and read of one register presented together; the read is offset by 'lead' axi_clk cycles
  task automatic write_read_collision(input logic [11:0] address, input logic [31:0] data, input int lead);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] got;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit r_done;
    bit b_done;
    int write_cycle;
    int ar_cycle;
    int waited;
    int step;
    axi_read(address, old_value);
    new_value = data & reg_mask(address);
    axi_align();
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    b_done = 1'b0;
    write_cycle = -1;
    ar_cycle = -1;
    step = 0;
    waited = 0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(b_done && r_done)) begin
      if (step == (lead > 0 ? 0 : -lead) && !aw_done) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      if (step == (lead > 0 ? lead : 0) && !ar_done) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
      end
      @(posedge axi_clk_out);
      if (s_axi_awvalid && a_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && a_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && a_arready === 1'b1)
        ar_done = 1'b1;
      if (a_bvalid === 1'b1)
        b_done = 1'b1;
      if (a_rvalid === 1'b1 && !r_done) begin
        r_done = 1'b1;
        got = a_rdata;
      end
      #(drive_ns);
      if (aw_done && w_done && write_cycle < 0) begin
        write_cycle = axi_cycle;
        shadow_write(address, data, 4'hF);
      end
      if (ar_done && ar_cycle < 0)
        ar_cycle = axi_cycle;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (b_done)
        s_axi_bready = 1'b0;
      if (r_done)
        s_axi_rready = 1'b0;
      step = step + 1;
      waited = waited + 1;
      if (waited > AXI_WAIT) begin
        fail($sformatf("write and read of %03h together did not finish", address));
        axi_idle_inputs();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    if (ar_cycle == write_cycle) begin
      if (got !== new_value)
        fail($sformatf("write and read of %03h in one cycle: read %08h, expected the new value %08h",
                       address, got, new_value));
    end else if (ar_cycle > write_cycle) begin
      if (got !== new_value)
        fail($sformatf("read of %03h after its write: %08h, expected %08h", address, got, new_value));
    end else if (got !== old_value && got !== new_value) begin
      fail($sformatf("read of %03h before its write: %08h, expected %08h or %08h", address, got, old_value,
                     new_value));
    end
    if (ar_cycle == write_cycle)
      same_cycle_collisions = same_cycle_collisions + 1;
  endtask

  // W1C of FRAME_DONE timed around the end of a bench frame
  int  clear_target_cycle;
  bit  clear_issued;
  int  clear_cycle;

  task automatic timed_clear();
    int done_cycle;
    clear_issued = 1'b0;
    while (cycle < clear_target_cycle)
      @(posedge core_clk);
    axi_acquire();
    axi_write_full(A_IRQ_STATUS, 32'h1, 4'hF, 1'b0, done_cycle);
    clear_cycle = last_write_cycle;
    axi_release();
    clear_issued = 1'b1;
  endtask

  // UPDATE written around an in_sof. It lands at the AXI edge after its handshake, two core cycles on.
  int  update_target_cycle;
  bit  update_issued;
  int  update_land_cycle;

  task automatic timed_update();
    update_issued = 1'b0;
    while (cycle < update_target_cycle)
      @(posedge core_clk);
    axi_acquire();
    axi_write(A_UPDATE, 32'h1);
    update_land_cycle = last_write_cycle + 2;
    axi_release();
    update_issued = 1'b1;
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      axi_read(A_LOCK_STATUS, status);
      if (cycle - start > search_bound(core_width(), core_height()) + 1000) begin
        fail("search still busy before the register tests");
        break;
      end
    end while (status[2] !== 1'b0);
  endtask

  task automatic register_tests();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] saved [0:15];
    logic [5:0] saved_enable;
    int done_cycle;
    int frame_end;
    int sof_cycle;
    int height;
    bit cut;
    bit sof_at_axi_edge;
    int sweep_hits [0:3];
    int sweep_ties [0:1];
    int offset;
    int set_cycle;
    int clear_at_set;

    phase = phase_count;
    $display("dbf_tb: register tests");
    axi_acquire();
    wait_quiet();

    // Identity and unmapped addresses
    expect_read(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    axi_write(A_ID, 32'h1234_5678);
    expect_read(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // Field masks of every read-write register, then the saved values back
    for (int i = 1; i <= 13; i++)
      saved[i] = reg_value[i];
    saved_enable = irq_enable_value;
    axi_write(A_FRAME_SIZE, 32'hF555_F6AA);
    expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, 32'h0555_06AA, "FRAME_SIZE pattern");
    axi_write(A_FRAME_SIZE, 32'hF2AA_F954);
    expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, 32'h02AA_0954, "FRAME_SIZE pattern");
    for (int a = 4; a <= 'h34; a += 4) begin
      if (12'(a) == A_UPDATE || 12'(a) == A_FRAME_SIZE)
        continue;
      axi_write(12'(a), 32'hFFFF_FFFF);
      expect_read(12'(a), 32'hFFFF_FFFF, reg_mask(12'(a)), "all ones written");
      axi_write(12'(a), 32'h0);
      expect_read(12'(a), 32'hFFFF_FFFF, 32'h0, "zeros written");
      axi_write(12'(a), 32'hA5C3_5A3C);
      expect_read(12'(a), 32'hFFFF_FFFF, 32'hA5C3_5A3C & reg_mask(12'(a)), "pattern written");
    end
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE all ones");

    // Read-only status ignores writes
    foreach (status_regs[i]) begin
      axi_read(status_regs[i], previous);
      axi_write(status_regs[i], ~previous);
      expect_read(status_regs[i], 32'hFFFF_FFFF, previous, "status after a write");
    end

    // Byte strobes
    axi_write(A_STRENGTH_Y1, 32'h0);
    axi_write_full(A_STRENGTH_Y1, 32'hA1B2_C3D4, 4'b0101, 1'b0, done_cycle);
    expect_read(A_STRENGTH_Y1, 32'hFFFF_FFFF, 32'h00B2_00D4, "strobes 0101");
    axi_write_full(A_STRENGTH_Y1, 32'h1122_3344, 4'b1010, 1'b0, done_cycle);
    expect_read(A_STRENGTH_Y1, 32'hFFFF_FFFF, 32'h11B2_33D4, "strobes 1010");
    axi_write_full(A_STRENGTH_Y1, 32'hFFFF_FFFF, 4'b0000, 1'b0, done_cycle);
    expect_read(A_STRENGTH_Y1, 32'hFFFF_FFFF, 32'h11B2_33D4, "no strobes");
    axi_write_full(A_STRENGTH_Y1, 32'hEEDD_CCBB, 4'b1000, 1'b0, done_cycle);
    expect_read(A_STRENGTH_Y1, 32'hFFFF_FFFF, 32'hEEB2_33D4, "strobe 1000");
    axi_write(A_IRQ_ENABLE, 32'h0);
    axi_write_full(A_IRQ_ENABLE, 32'hFFFF_FF00, 4'b1110, 1'b0, done_cycle);
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE upper strobes only");
    axi_write_full(A_IRQ_ENABLE, 32'h0000_0015, 4'b0001, 1'b0, done_cycle);
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h15, "IRQ_ENABLE low strobe");
    axi_write_full(A_IRQ_ENABLE, 32'hFFFF_FFEA, 4'b0001, 1'b0, done_cycle);
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2A, "IRQ_ENABLE low strobe, bits above 5 written");
    axi_write_full(A_IRQ_ENABLE, 32'h0000_3F00, 4'b0010, 1'b0, done_cycle);
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2A, "IRQ_ENABLE second strobe only");

    // Write and read of one register together
    for (int lead = -2; lead <= 2; lead++) begin
      write_read_collision(A_IRQ_ENABLE, 32'h0000_002A ^ 32'(lead & 6'h3F), lead);
      write_read_collision(A_SEARCH_RANGE, 32'h0080_0040 + 32'(lead + 2), lead);
      write_read_collision(A_DETECT, 32'h0123_0045 + 32'(lead + 2) * 32'h0001_0001, lead);
    end
    if (same_cycle_collisions == 0)
      note("the slave never took a write and a read of one register in the same cycle");

    for (int i = 1; i <= 13; i++)
      if (12'(4 * i) != A_UPDATE)
        axi_write(12'(4 * i), saved[i]);
    axi_write(A_IRQ_ENABLE, {26'd0, saved_enable});
    axi_release();

    // UPDATE rule on bypass frames of 16x8, search off
    axi_acquire();
    axi_write(A_CTRL, 32'h7);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after shadow writes");
    axi_write(A_UPDATE, 32'h0);
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after writing 0");
    axi_write(A_UPDATE, 32'h1);
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h1, "UPDATE pending");
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_write(A_IRQ_STATUS, 32'h3F);
    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE cleared");
    axi_release();
    bench_frame(16, 8, -1, -1, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the load");
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "GEOM_STATUS of a clean frame");
    expect_read(A_IRQ_STATUS, 32'h0000_0021, 32'h21, "FRAME_DONE and UPDATE_DONE");

    // A shadow write without UPDATE must not reach the next frame
    axi_write(A_FRAME_SIZE, 32'h000A_0014);
    axi_write(A_IRQ_STATUS, UPDATE_DONE);
    axi_release();
    bench_frame(16, 8, -1, -1, 3);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "old geometry kept without UPDATE");
    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE without a load");

    // A shadow write cancels a pending UPDATE
    axi_write(A_UPDATE, 32'h1);
    axi_write(A_FRAME_SIZE, 32'h000A_0014);
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE cancelled by a shadow write");
    axi_release();
    bench_frame(16, 8, -1, -1, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "old geometry kept after a cancelled UPDATE");
    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE after a cancelled load");
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    bench_frame(20, 10, -1, -1, 2);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "new geometry 20x10 after UPDATE");
    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after the load of 20x10");

    // Geometry errors and their W1C bits
    axi_write(A_IRQ_ENABLE, 32'h10);
    axi_write(A_IRQ_STATUS, 32'h1F);
    axi_release();
    bench_frame(20, 10, 3, -1, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h1, "SHORT_LINE");
    expect_read(A_IRQ_STATUS, 32'h0000_0010, 32'h10, "GEOM_ERROR");
    axi_write(A_GEOM_STATUS, 32'h2);
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h1, "W1C of another GEOM_STATUS bit");
    axi_write(A_GEOM_STATUS, 32'h1);
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "W1C of SHORT_LINE");
    axi_write(A_IRQ_STATUS, 32'h10);
    expect_read(A_IRQ_STATUS, 32'h0000_0010, 32'h0, "W1C of GEOM_ERROR");
    axi_release();
    bench_frame(20, 10, -1, 6, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h2, "LONG_LINE");
    expect_read(A_IRQ_STATUS, 32'h0000_0011, 32'h11, "GEOM_ERROR and FRAME_DONE");
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_write(A_IRQ_STATUS, 32'h3F);
    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");

    // A short last line followed at once by the next frame, and then by an extra line first
    axi_release();
    stim_count = 0;
    exp_count = 0;
    bench_frame_add(20, 10, 9, -1, 0, 0);
    bench_frame_add(20, 10, -1, -1, 0, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h1, "short last line, then in_sof at once");
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_release();
    stim_count = 0;
    exp_count = 0;
    bench_frame_add(20, 10, 9, -1, 0, 1);
    bench_frame_add(20, 10, -1, -1, 0, 0);
    run_bench_frame();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h9, "short last line, then an extra line at once");
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_write(A_IRQ_STATUS, 32'h1F);

    // FRAME_DONE cleared around the AXI edge S that sets it, which irq marks. A W1C that lands at S or
    // before leaves it set, since a set wins in the same cycle, and one that lands after S clears it.
    // Near the frame end the clear moves by one axi_clk cycle a trial.
    axi_write(A_IRQ_ENABLE, 32'h1);
    axi_release();
    clear_at_set = 0;
    bench_frame(20, 10, -1, -1, 0);
    sof_cycle = cycle;
    run_bench_frame();
    frame_end = last_output_cycle - sof_cycle;
    idle_cycles(40);
    for (int offset = -64; offset <= 24; offset += (offset < -20 || offset >= 8) ? 4 : 2) begin
      axi_acquire();
      axi_write(A_IRQ_STATUS, 32'h1);
      axi_release();
      irq_watch_start();
      bench_frame(20, 10, -1, -1, 0);
      clear_target_cycle = cycle + frame_end + offset - 2;
      fork
        timed_clear();
      join_none
      run_bench_frame();
      wait (clear_issued);
      idle_cycles(20);
      axi_acquire();
      axi_read(A_IRQ_STATUS, data);
      axi_release();
      clear_set_trials = clear_set_trials + 1;
      if (data[0])
        set_outcomes = set_outcomes + 1;
      else
        clear_outcomes = clear_outcomes + 1;
      set_cycle = edge_cycle[irq_rise_edge % EDGE_LOG];
      if (irq_rises != 1)
        fail($sformatf("FRAME_DONE with a clear at cycle %0d: irq rose %0d times", clear_cycle + 2, irq_rises));
      else if (data[0] !== (clear_cycle + 2 <= set_cycle))
        fail($sformatf("FRAME_DONE %0s: set at the AXI edge of cycle %0d, the W1C landed at %0d", data[0] ? "kept" : "cleared",
                       set_cycle, clear_cycle + 2));
      if (clear_cycle + 2 == set_cycle)
        clear_at_set = clear_at_set + 1;
      if (clear_cycle < last_output_cycle - 40 && data[0] !== 1'b1)
        fail($sformatf("FRAME_DONE lost: cleared at cycle %0d, frame ended at %0d", clear_cycle, last_output_cycle));
      if (clear_cycle > last_output_cycle + 10 && data[0] !== 1'b0)
        fail($sformatf("FRAME_DONE not cleared: cleared at cycle %0d, frame ended at %0d", clear_cycle,
                       last_output_cycle));
    end
    $display("dbf_tb: FRAME_DONE clear around the frame end: %0d trials, %0d left set, %0d cleared, %0d at the set edge",
             clear_set_trials, set_outcomes, clear_outcomes, clear_at_set);
    if (set_outcomes == 0 || clear_outcomes == 0 || clear_at_set == 0)
      fail($sformatf("the FRAME_DONE clear sweep missed a side of the set edge: %0d set, %0d cleared, %0d at the edge",
                     set_outcomes, clear_outcomes, clear_at_set));

    // UPDATE written around an in_sof: this frame takes the new height when UPDATE lands before the
    // core edge after the in_sof, where an idle core loads, and the next frame takes it otherwise. The
    // first frame is only counted. Each offset runs with two leads before the in_sof, a cycle apart,
    // so that the core takes it at mid edges and at AXI edges. The search watch is stopped, as its
    // reads would hold the UPDATE write back past the in_sof, and these frames are not searched.
    latency_off = 1'b1;
    watch_on = 1'b0;
    for (int i = 0; i < 4; i++)
      sweep_hits[i] = 0;
    sweep_ties = '{0, 0};
    for (int trial = 0; trial < 38; trial++) begin
      offset = trial / 2 - 10;
      height = (trial % 2 == 0) ? 8 : 10;
      axi_acquire();
      axi_write(A_FRAME_SIZE, {4'd0, 12'(height), 16'd20});
      axi_write(A_GEOM_STATUS, 32'hF);
      axi_write(A_IRQ_STATUS, UPDATE_DONE);
      axi_release();
      bench_frame(20, 10, -1, -1, 0);
      stim_mem[1][63:44] = 20'(6 + trial % 2);
      update_target_cycle = cycle + 4 + offset;
      fork
        timed_update();
      join_none
      compare_mode = COMPARE_COUNT;
      outputs_counted = 0;
      send_stimulus(0, 1'b0, 1'b0, cut);
      wait (update_issued);
      idle_cycles(300);
      if (outputs_counted != 10 * (update_land_cycle <= last_sof_cycle ? height : 18 - height))
        fail($sformatf("frame around an UPDATE landing at cycle %0d, in_sof taken at %0d: %0d pairs, expected %0d",
                       update_land_cycle, last_sof_cycle, outputs_counted,
                       10 * (update_land_cycle <= last_sof_cycle ? height : 18 - height)));
      if (outputs_counted == 10 * height)
        update_new_first = update_new_first + 1;
      sof_at_axi_edge = (last_sof_cycle - edge_cycle[axi_cycle % EDGE_LOG]) % 2 == 0;
      sweep_hits[2 * int'(sof_at_axi_edge) + int'(outputs_counted == 10 * height)]++;
      if (update_land_cycle == last_sof_cycle || update_land_cycle == last_sof_cycle + 1)
        sweep_ties[update_land_cycle - last_sof_cycle]++;
      compare_mode = COMPARE_EXACT;
      axi_acquire();
      axi_write(A_GEOM_STATUS, 32'hF);
      axi_release();
      bench_frame(20, height, -1, -1, 0);
      run_bench_frame();
      idle_cycles(40);
      axi_acquire();
      axi_read(A_GEOM_STATUS, data);
      expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after an UPDATE near an in_sof");
      expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after an UPDATE near an in_sof and the next frame");
      axi_release();
      if (data !== 32'h0)
        fail($sformatf("UPDATE written near an in_sof (offset %0d) was lost: GEOM_STATUS %08h on the next frame",
                       offset, data));
    end
    $display("dbf_tb: UPDATE around in_sof: %0d trials, new size taken by the first frame in %0d, %0d landing at the in_sof edge, %0d at the load edge",
             38, update_new_first, sweep_ties[0], sweep_ties[1]);
    if (sweep_hits[0] == 0 || sweep_hits[1] == 0 || sweep_hits[2] == 0 || sweep_hits[3] == 0 ||
        sweep_ties[0] == 0 || sweep_ties[1] == 0)
      fail($sformatf("the UPDATE sweep missed a side of the in_sof: mid edge %0d %0d, AXI edge %0d %0d, ties %0d %0d",
                     sweep_hits[0], sweep_hits[1], sweep_hits[2], sweep_hits[3], sweep_ties[0], sweep_ties[1]));
    watch_on = 1'b1;
    latency_off = 1'b0;
  endtask

  // Load acknowledge tests, on bypass frames of 16x8. A trial presents its in_sof at the drive point
  // after a chosen axi_clk edge, and the calibration trial finds the edge A at which irq rises with
  // IRQ_ENABLE[5] alone, so the other trials can place a write, a read or a reset around A. A write
  // lands at the edge after its last handshake, the edge that raises BVALID. A read returns the
  // registers as they stand after the edge that takes its address.
  localparam int SIDE_NONE       = 0;
  localparam int SIDE_WRITE      = 1;
  localparam int SIDE_READS      = 2;
  localparam int SIDE_CORE_RESET = 3;
  localparam int SIDE_AXI_RESET  = 4;
  localparam int SIDE_READS_MAX  = 6;
  localparam int TRIAL_LEAD      = 6;

  // An idle core that takes the in_sof at a mid edge n loads at the AXI edge n+1, which the AXI edge
  // n+3 sees. Taken at an AXI edge n, it loads at the mid edge n+1, which n+2 sees. An in_sof presented
  // after AXI edge E is taken at E+1 for parity 0 and E+2 for parity 1, so both are seen two AXI edges
  // after E.
  localparam int ACK_AFTER_SOF   = 2;
  localparam int RESET_HOLD      = 6;

  int          side_request;
  int          side_edge;
  int          side_cycle;
  logic [11:0] side_address;
  logic [31:0] side_data;
  logic [3:0]  side_strb;
  int          side_count;
  int          side_read_edge  [0:SIDE_READS_MAX-1];
  logic [31:0] side_read_value [0:SIDE_READS_MAX-1];
  bit          ack_checked [0:1] = '{1'b0, 1'b0};
  int          trial_ack;
  int          trial_ack_cycle;

  task automatic axi_wait_edge(input int target);
    if (axi_cycle > target)
      fail($sformatf("acknowledge trial: edge %0d already passed (now %0d)", target, axi_cycle));
    while (axi_cycle < target)
      axi_align();
  endtask

  function automatic void irq_watch_start();
    irq_rises = 0;
    irq_falls = 0;
    irq_rise_edge = -1;
    irq_fall_edge = -1;
  endfunction

  // Side accesses run in a process of their own, as the AXI accesses do
  task automatic side_access(input int kind);
    int done_cycle;
    int ar_cycle;
    logic [31:0] data;
    side_count = 0;
    case (kind)
      SIDE_WRITE: begin
        axi_wait_edge(side_edge - 2);
        axi_write_full(side_address, side_data, side_strb, 1'b1, done_cycle);
        if (done_cycle != side_edge - 1)
          fail($sformatf("write of %03h taken at edge %0d, planned for %0d", side_address, done_cycle,
                         side_edge - 1));
      end
      SIDE_READS: begin
        axi_wait_edge(side_edge - 1);
        for (int i = 0; i < SIDE_READS_MAX; i++) begin
          axi_read_full(i % 2 == 0 ? A_UPDATE : A_IRQ_STATUS, 1'b1, data, ar_cycle);
          side_read_edge[i] = ar_cycle;
          side_read_value[i] = data;
        end
        side_count = SIDE_READS_MAX;
      end
      SIDE_CORE_RESET: begin
        if (cycle >= side_cycle - 1)
          fail($sformatf("core reset planned for cycle %0d, now %0d", side_cycle, cycle));
        while (cycle < side_cycle - 1) begin
          @(posedge core_clk);
          #(drive_ns);
        end
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_resets = core_resets + 1;
        core_reset_bookkeeping();

        // The register file keeps answering
        axi_read_full(A_UPDATE, 1'b0, side_read_value[0], ar_cycle);
        axi_read_full(A_IRQ_STATUS, 1'b0, side_read_value[1], ar_cycle);
        side_count = 2;
        @(posedge core_clk);
        #(drive_ns);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = cycle;
      end
      SIDE_AXI_RESET: begin
        axi_wait_edge(side_edge - 1);
        s_axi_aresetn = 1'b0;
        axi_idle_inputs();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;

        // An in_sof taken in the reset loads the defaults
        shadow_axi_reset();
        repeat (RESET_HOLD)
          axi_align();
        s_axi_aresetn = 1'b1;
        axi_release_cycle = cycle;
        shadow_axi_reset();
        axi_reset_sof = sof_count;
        axi_read_full(A_IRQ_STATUS, 1'b1, side_read_value[0], ar_cycle);
        axi_read_full(A_IRQ_ENABLE, 1'b0, side_read_value[1], ar_cycle);
        axi_read_full(A_UPDATE, 1'b0, side_read_value[2], ar_cycle);
        side_count = 3;
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    side_request = 0;
    forever begin
      wait (side_request != 0);
      side_access(side_request);
      side_request = 0;
    end
  end

  // A write that lands at once, and the change of irq that it must make there (1 rise, -1 fall, 0 none)
  task automatic landed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                              input int change, input string what);
    axi_align();
    irq_watch_start();
    side_edge = axi_cycle + 3;
    side_address = address;
    side_data = data;
    side_strb = strb;
    side_request = SIDE_WRITE;
    wait (side_request == 0);
    repeat (2)
      axi_align();
    if (change > 0 && (irq_rises != 1 || irq_falls != 0 || irq_rise_edge != side_edge))
      fail($sformatf("%0s: irq rose %0d times, last at edge %0d, fell %0d times; expected a rise at %0d", what,
                     irq_rises, irq_rise_edge, irq_falls, side_edge));
    if (change < 0 && (irq_falls != 1 || irq_rises != 0 || irq_fall_edge != side_edge))
      fail($sformatf("%0s: irq fell %0d times, last at edge %0d, rose %0d times; expected a fall at %0d", what,
                     irq_falls, irq_fall_edge, irq_rises, side_edge));
    if (change == 0 && (irq_rises != 0 || irq_falls != 0))
      fail($sformatf("%0s: irq rose %0d and fell %0d times, expected no change", what, irq_rises, irq_falls));
  endtask

  // One trial: the stimulus that the caller built, with its in_sof after edge A - ACK_AFTER_SOF, one
  // core cycle later for parity 1, and a side access at A + offset (core cycles for a core reset). The
  // first trial of each parity that has a load and no side access checks that irq rises at A.
  task automatic ack_trial(input int kind, input int offset, input int parity);
    int sof_edge;
    bit cut;
    bit loads;
    loads = update_pending || (reload_request && !regs_dirty);
    axi_align();
    sof_edge = axi_cycle + TRIAL_LEAD;
    trial_ack = sof_edge + ACK_AFTER_SOF;
    trial_ack_cycle = edge_cycle[axi_cycle % EDGE_LOG] + 2 * (TRIAL_LEAD + ACK_AFTER_SOF);
    side_edge = trial_ack + offset;
    side_cycle = trial_ack_cycle + offset;
    irq_watch_start();
    side_request = kind;
    axi_wait_edge(sof_edge);
    if (parity) begin
      @(posedge core_clk);
      #(drive_ns);
    end
    exp_index = 1;
    send_stimulus(0, 1'b0, 1'b0, cut);
    if (compare_mode == COMPARE_COUNT)
      idle_cycles(200);
    else
      wait_outputs();
    idle_cycles(40);
    wait (side_request == 0);
    if (kind == SIDE_NONE && loads && !ack_checked[parity]) begin
      ack_checked[parity] = 1'b1;
      if (irq_rises != 1 || irq_rise_edge != trial_ack)
        fail($sformatf("acknowledge, parity %0d: irq rose %0d times, last at edge %0d, expected once at edge %0d, %0d after the in_sof edge",
                       parity, irq_rises, irq_rise_edge, trial_ack, ACK_AFTER_SOF));
      if (edge_cycle[trial_ack % EDGE_LOG] != trial_ack_cycle)
        fail($sformatf("acknowledge edge at core cycle %0d, the bench counted %0d", edge_cycle[trial_ack % EDGE_LOG],
                       trial_ack_cycle));
      $display("dbf_tb: load acknowledge seen %0d axi_clk edges after the in_sof edge, parity %0d",
               irq_rise_edge - sof_edge, parity);
    end
  endtask

  // A pending load of the same settings, UPDATE_DONE and GEOM_STATUS cleared
  task automatic arm_load();
    axi_write(A_IRQ_STATUS, 32'h3F);
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_write(A_UPDATE, 32'h1);
  endtask

  function automatic void expect_ack(input bit seen, input string what);
    if (seen && (irq_rises != 1 || irq_rise_edge != trial_ack))
      fail($sformatf("%0s: irq rose %0d times, last at edge %0d, expected once at the acknowledge edge %0d",
                     what, irq_rises, irq_rise_edge, trial_ack));
    if (!seen && irq_rises != 0)
      fail($sformatf("%0s: irq rose at edge %0d, expected no rise (acknowledge edge %0d)", what, irq_rise_edge,
                     trial_ack));
  endfunction

  task automatic update_done_tests();
    logic [31:0] data;
    bit expected;
    bit loaded;
    bit should_load;
    int hits [0:3];
    int pairs;
    int new_pairs;
    int outcomes [0:1];
    int offset;
    int shadow_offsets [0:4] = '{-2, -1, 1, 0, 2};

    $display("dbf_tb: UPDATE_DONE tests");
    axi_acquire();
    axi_write(A_CTRL, 32'h7);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    axi_write(A_IRQ_ENABLE, 32'h1F);
    arm_load();
    bench_frame(16, 8, -1, -1, 0);
    run_bench_frame();
    idle_cycles(40);
    expect_read(A_IRQ_STATUS, 32'h3F, 32'h21, "FRAME_DONE and UPDATE_DONE after a load");

    // irq from bit 5 alone, and W1C of bit 5 by its own bit and strobe
    landed_write(A_IRQ_STATUS, 32'h1F, 4'hF, -1, "W1C of bits 4:0 with UPDATE_DONE set and not enabled");
    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, UPDATE_DONE, "UPDATE_DONE alone");
    landed_write(A_IRQ_ENABLE, UPDATE_DONE, 4'hF, 1, "IRQ_ENABLE[5] written with UPDATE_DONE set");
    landed_write(A_IRQ_STATUS, 32'h1F, 4'hF, 0, "W1C of bits 4:0 with UPDATE_DONE enabled");
    landed_write(A_IRQ_STATUS, UPDATE_DONE, 4'b1110, 0, "W1C of UPDATE_DONE without the low strobe");
    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after a W1C without the low strobe");
    landed_write(A_IRQ_STATUS, UPDATE_DONE, 4'b0001, -1, "W1C of UPDATE_DONE");
    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the W1C of UPDATE_DONE");

    // Where the acknowledge lands, at both parities
    for (int parity = 0; parity < 2; parity++) begin
      arm_load();
      bench_frame(16, 8, -1, -1, 0);
      ack_trial(SIDE_NONE, 0, parity);
      expect_ack(1'b1, $sformatf("acknowledge at parity %0d", parity));
    end

    // The pending flag clears and UPDATE_DONE is set at the acknowledge edge, with irq
    for (int i = 0; i < 4; i++)
      hits[i] = 0;
    for (int start = -4; start <= 1; start++) begin
      arm_load();
      bench_frame(16, 8, -1, -1, 0);
      ack_trial(SIDE_READS, start, 0);
      expect_ack(1'b1, "reads around the acknowledge");
      for (int i = 0; i < side_count; i++) begin
        expected = side_read_edge[i] >= trial_ack;
        data = side_read_value[i];
        if (side_read_edge[i] == trial_ack - 1 || side_read_edge[i] == trial_ack)
          hits[2 * (i % 2) + int'(expected)]++;
        if (i % 2 == 0 && data !== {31'd0, !expected})
          fail($sformatf("UPDATE read at edge %0d reads %08h, acknowledge at edge %0d", side_read_edge[i], data,
                         trial_ack));
        if (i % 2 == 1 && (data[5] !== expected || irq_after_edge[side_read_edge[i] % EDGE_LOG] !== expected))
          fail($sformatf("IRQ_STATUS read at edge %0d reads %08h with irq %b after it, acknowledge at edge %0d",
                         side_read_edge[i], data, irq_after_edge[side_read_edge[i] % EDGE_LOG], trial_ack));
      end
    end
    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0 || hits[3] == 0)
      fail($sformatf("reads around the acknowledge missed an edge: UPDATE %0d %0d, IRQ_STATUS %0d %0d", hits[0],
                     hits[1], hits[2], hits[3]));

    // W1C of UPDATE_DONE before, at and after the acknowledge: a set wins in the same cycle
    side_address = A_IRQ_STATUS;
    side_data = UPDATE_DONE;
    side_strb = 4'hF;
    for (int offset = -1; offset <= 1; offset++) begin
      arm_load();
      bench_frame(16, 8, -1, -1, 0);
      ack_trial(SIDE_WRITE, offset, 0);
      expect_ack(1'b1, $sformatf("W1C of UPDATE_DONE at acknowledge %0d", offset));
      if (offset > 0 && (irq_falls != 1 || irq_fall_edge != trial_ack + offset))
        fail($sformatf("W1C of UPDATE_DONE at acknowledge %0d: irq fell %0d times, last at edge %0d", offset,
                       irq_falls, irq_fall_edge));
      if (offset <= 0 && irq_falls != 0)
        fail($sformatf("W1C of UPDATE_DONE at acknowledge %0d: irq fell at edge %0d", offset, irq_fall_edge));
      expect_read(A_IRQ_STATUS, UPDATE_DONE, offset > 0 ? 32'h0 : UPDATE_DONE,
                  $sformatf("W1C of UPDATE_DONE at acknowledge %0d", offset));
    end

    // IRQ_ENABLE[5] set or cleared at and after the acknowledge: irq follows the new value at that edge
    side_address = A_IRQ_ENABLE;
    side_strb = 4'hF;
    for (int trial = 0; trial < 4; trial++) begin
      axi_write(A_IRQ_ENABLE, trial < 2 ? 32'h0 : UPDATE_DONE);
      arm_load();
      side_data = trial < 2 ? UPDATE_DONE : 32'h0;
      bench_frame(16, 8, -1, -1, 0);
      ack_trial(SIDE_WRITE, trial % 2, 0);
      if (trial < 2 && (irq_rises != 1 || irq_rise_edge != trial_ack + trial % 2 || irq_falls != 0))
        fail($sformatf("IRQ_ENABLE[5] set at acknowledge +%0d: irq rose %0d times, last at edge %0d, fell %0d times",
                       trial % 2, irq_rises, irq_rise_edge, irq_falls));
      if (trial == 2 && (irq_rises != 0 || irq_falls != 0))
        fail($sformatf("IRQ_ENABLE[5] cleared at the acknowledge: irq rose %0d and fell %0d times", irq_rises,
                       irq_falls));
      if (trial == 3 && (irq_rises != 1 || irq_rise_edge != trial_ack || irq_falls != 1 ||
                         irq_fall_edge != trial_ack + 1))
        fail($sformatf("IRQ_ENABLE[5] cleared after the acknowledge: irq rose at %0d, fell at %0d (%0d, %0d times)",
                       irq_rise_edge, irq_fall_edge, irq_rises, irq_falls));
      expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE with IRQ_ENABLE written at the acknowledge");
      expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, side_data, "IRQ_ENABLE written at the acknowledge");
    end
    axi_write(A_IRQ_ENABLE, UPDATE_DONE);

    // A shadowed write before, after and at the load, then a frame with no write, at both parities. The
    // trial frame has the pending geometry, 20x8 or 16x8, whichever the core does not run, and the write
    // asks for 24x8. The core loads at the AXI edge A - 1 for parity 0 and at the mid edge after it for
    // parity 1. A write that lands at that AXI edge comes with the load at parity 0, which then takes the
    // values from before it, and before the load at parity 1, which it cancels.
    latency_off = 1'b1;
    pairs = 8;
    outcomes = '{0, 0};
    side_address = A_FRAME_SIZE;
    side_data = 32'h0008_0018;
    for (int parity = 0; parity < 2; parity++) begin
      foreach (shadow_offsets[step]) begin
        offset = shadow_offsets[step];
        new_pairs = (offset == 2) ? pairs : 18 - pairs;
        if (offset < 2) begin
          axi_write(A_FRAME_SIZE, {16'h0008, 16'(2 * new_pairs)});
          arm_load();
        end else begin
          axi_write(A_IRQ_STATUS, 32'h3F);
          axi_write(A_GEOM_STATUS, 32'hF);
        end
        bench_frame(2 * new_pairs, 8, -1, -1, 0);
        compare_mode = COMPARE_COUNT;
        outputs_counted = 0;
        ack_trial(offset < 2 ? SIDE_WRITE : SIDE_NONE, offset, parity);
        compare_mode = COMPARE_EXACT;
        axi_read(A_GEOM_STATUS, data);
        loaded = outputs_counted == 8 * new_pairs && data == 32'h0;
        if (!loaded && !(outputs_counted == 8 * pairs && data != 32'h0))
          fail($sformatf("shadowed write at load %0d, parity %0d: %0d output pairs, GEOM_STATUS %08h, expected %0d or %0d",
                         offset, parity, outputs_counted, data, 8 * new_pairs, 8 * pairs));

        // The last trial is the frame after the write at the load, which must keep the set incomplete
        if (offset == 2) begin
          if (!loaded)
            fail("the frame after a shadowed write at the load lost the settings that the load took");
          expect_ack(1'b0, "frame after a shadowed write at the load");
          expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE on the frame after a shadowed write at the load");
          continue;
        end
        should_load = offset >= (parity ? 0 : -1);
        if (should_load && !loaded)
          fail($sformatf("shadowed write at load %0d, parity %0d cancelled the load", offset, parity));
        if (!should_load && loaded)
          fail($sformatf("shadowed write at load %0d, parity %0d did not cancel the load", offset, parity));
        outcomes[int'(loaded)]++;
        expect_ack(should_load, $sformatf("shadowed write at load %0d, parity %0d", offset, parity));
        expect_read(A_IRQ_STATUS, UPDATE_DONE, should_load ? UPDATE_DONE : 32'h0,
                    $sformatf("UPDATE_DONE, shadowed write at load %0d, parity %0d", offset, parity));
        expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, $sformatf("UPDATE, shadowed write at load %0d", offset));
        expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, side_data, $sformatf("FRAME_SIZE, shadowed write at load %0d",
                                                                       offset));
        if (loaded)
          pairs = new_pairs;
      end
    end
    $display("dbf_tb: shadowed write around the load: %0d cancelled, %0d loaded", outcomes[0], outcomes[1]);
    latency_off = 1'b0;

    // Back to 16x8
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    arm_load();
    bench_frame(16, 8, -1, -1, 0);
    ack_trial(SIDE_NONE, 0, 0);
    expect_ack(1'b1, "load of 16x8 after the shadowed writes");
    axi_release();
  endtask

  // A core reset alone around the acknowledge edge A, in both phases of the in_sof against axi_clk.
  // The reset must come after the core took the in_sof, or the in_sof waits for the reset to end. The
  // acknowledge is taken when the first core edge that samples the reset low is A or later, and dropped
  // when it comes before A: UPDATE_DONE then stays clear and the load pending, and the reload after the
  // reset sets UPDATE_DONE.
  task automatic core_reset_update_tests();
    int outcomes [0:1];
    int first;
    bit seen;

    $display("dbf_tb: UPDATE_DONE around core resets");
    axi_acquire();
    wait_quiet();
    axi_write(A_CTRL, 32'h7);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
    for (int parity = 0; parity < 2; parity++) begin
      arm_load();
      bench_frame(16, 8, -1, -1, 0);
      ack_trial(SIDE_NONE, 0, parity);
    end
    outcomes = '{0, 0};
    for (int parity = 0; parity < 2; parity++) begin
      first = 2 + parity - 2 * ACK_AFTER_SOF;
      for (int offset = first; offset <= 1; offset++) begin
        arm_load();
        bench_frame(16, 8, -1, -1, 0);
        stim_count = 3;
        exp_count = 0;
        ack_trial(SIDE_CORE_RESET, offset, parity);
        seen = offset >= 0;
        expect_ack(seen, $sformatf("core reset at acknowledge %0d, parity %0d", offset, parity));
        if (side_read_value[0] !== {31'd0, !seen} || side_read_value[1][5] !== seen)
          fail($sformatf("core reset at acknowledge %0d, parity %0d: in reset UPDATE %08h IRQ_STATUS %08h, expected the acknowledge %0s",
                         offset, parity, side_read_value[0], side_read_value[1], seen ? "taken" : "dropped"));
        outcomes[int'(seen)]++;

        // The reload after the reset
        axi_write(A_IRQ_STATUS, 32'h3F);
        bench_frame(16, 8, -1, -1, 0);
        ack_trial(SIDE_NONE, 0, 0);
        expect_ack(1'b1, $sformatf("reload after a core reset at acknowledge %0d", offset));
        expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE of the reload after a core reset");
        expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the reload");
      end
    end
    $display("dbf_tb: core resets around the acknowledge: %0d before it was seen, %0d after", outcomes[0],
             outcomes[1]);
    axi_release();
  endtask

  // A frame whose in_sof the core takes while an AXI reset is held, or just after. The case's lock set
  // locks both axes first, since the defaults leave the manual grids off and deblocking needs a grid.
  // Its defaults set then loads settings that differ from the defaults in every field, 16x8 among
  // them. The reset covers edges A + offset to A + offset + RESET_HOLD - 1, and the frame's acknowledge
  // sets UPDATE_DONE only if the first edge after the reset sees it. The frame must run on the
  // defaults: its first rows match the model's, and no row of 3840 pixels is short or long. Nine rows
  // without FRAME_DONE or EXTRA_LINES, then an in_sof that finds the frame open, show a height above
  // the 8 from before. A core reset ends the frame, which would otherwise fill 2160 rows. Without
  // full_rows the trial sends three rows and compares the first output row.
  //
  // The acknowledge edge A sets UPDATE_DONE only when it is not in the reset. That is the case when
  // the core loaded at the reset's last AXI edge (parity 0) or at the mid edge after it (parity 1),
  // where A is the first AXI edge after the reset.
  task automatic axi_reset_load_trial(input int offset, input int parity, input bit full_rows);
    string what;
    bit ok;
    bit cut;
    int pairs_sent;
    int expected;
    bit seen;
    logic [31:0] data;
    logic [75:0] entry;

    what = $sformatf("in_sof in an AXI reset from acknowledge %0d, parity %0d", offset, parity);
    seen = offset <= -RESET_HOLD;
    axi_acquire();
    wait_quiet();
    axi_release();

    // Lock on the case's picture
    if (!load_set("lock"))
      return;
    write_regs();
    wait_after_reset();
    exp_index = 1;
    send_stimulus(0, 1'b0, 1'b0, cut);
    wait_outputs();
    idle_cycles(300);
    axi_acquire();
    wait_quiet();
    axi_release();
    read_checks();

    // Settings from before the reset, loaded by a 16x8 frame
    if (!load_set("defaults"))
      return;
    write_regs();
    axi_acquire();
    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
    arm_load();
    bench_frame(16, 8, -1, -1, 0);
    ack_trial(SIDE_NONE, 0, parity);
    expect_ack(1'b1, {what, ": load of the settings before it"});
    axi_release();

    // The first three pairs of the picture, its in_sof in the reset
    void'(load_set("defaults"));
    pairs_sent = full_rows ? stim_count : 3 * 1920;
    expected = full_rows ? exp_count : 1920;
    stim_count = 3;
    exp_count = 0;
    compare_mode = COMPARE_EXACT;
    axi_acquire();
    ack_trial(SIDE_AXI_RESET, offset, parity);
    exp_count = expected;
    if (trial_ack < side_edge || trial_ack > side_edge + RESET_HOLD || (trial_ack == side_edge + RESET_HOLD) != seen)
      fail($sformatf("%0s: acknowledge at edge %0d, reset from edge %0d to %0d", what, trial_ack, side_edge,
                     side_edge + RESET_HOLD - 1));
    if (side_read_value[0] !== (seen ? UPDATE_DONE : 32'h0) || side_read_value[1] !== 32'h0 ||
        side_read_value[2] !== {31'd0, !seen})
      fail($sformatf("%0s: IRQ_STATUS %08h IRQ_ENABLE %08h UPDATE %08h after the reset, acknowledge at edge %0d %0s",
                     what, side_read_value[0], side_read_value[1], side_read_value[2], trial_ack,
                     seen ? "after it" : "in it"));
    if (seen)
      update_pending = 1'b0;

    // Every shadowed register reads its default
    for (int i = 1; i <= check_count; i++) begin
      entry = check_mem[i];
      axi_read(entry[75:64], data);
      if ((data & entry[63:32]) !== entry[31:0])
        fail($sformatf("%0s: %03h reads %08h after the reset, expected %08h", what, entry[75:64], data, entry[31:0]));
    end
    axi_release();

    // The rest of the rows, against the model's output on the defaults
    for (int i = 4; i <= pairs_sent; i++) begin
      send_pair(stim_mem[i][41], stim_mem[i][40], stim_mem[i][39:0], ok);
      if (!ok)
        break;
    end
    input_idle();
    wait_outputs();
    idle_cycles(40);
    axi_acquire();
    expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": rows of 3840 pixels"});
    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, seen ? UPDATE_DONE : 32'h0, {what, ": IRQ_STATUS after the rows"});
    axi_release();

    // The next in_sof comes early for a frame of more than nine rows
    if (full_rows) begin
      compare_mode = COMPARE_COUNT;
      send_pair(1'b1, 1'b0, stim_mem[1][39:0], ok);
      input_idle();
      idle_cycles(40);
      axi_acquire();
      expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h4, {what, ": EARLY_SOF after nine rows"});
      axi_release();
    end
    core_reset_pulse(1'b0);
    compare_mode = COMPARE_EXACT;
  endtask

  // An AXI reset alone whose first edge is the acknowledge edge, then one an edge later, both while
  // the frame streams on. Then the load of the defaults that the reset leaves pending.
  task automatic axi_reset_update_tests();
    $display("dbf_tb: UPDATE_DONE around AXI resets");
    axi_acquire();
    wait_quiet();
    for (int offset = -1; offset <= 1; offset++) begin
      axi_write(A_CTRL, 32'h7);
      axi_write(A_FRAME_SIZE, 32'h0008_0010);
      axi_write(A_IRQ_ENABLE, UPDATE_DONE);
      arm_load();
      bench_frame(16, 8, -1, -1, 0);

      // The first trial only finds the acknowledge edge
      ack_trial(offset < 0 ? SIDE_NONE : SIDE_AXI_RESET, offset, 0);
      if (offset < 0)
        continue;
      if (offset == 0 && (irq_rises != 0 || irq_falls != 0))
        fail($sformatf("AXI reset from the acknowledge edge: irq rose at edge %0d, %0d times", irq_rise_edge,
                       irq_rises));
      if (offset == 1 && (irq_rises != 1 || irq_rise_edge != trial_ack || irq_falls != 1 ||
                          irq_fall_edge != trial_ack + 1))
        fail($sformatf("AXI reset after the acknowledge at %0d: irq rose at edge %0d and fell at %0d (%0d, %0d times)",
                       trial_ack, irq_rise_edge, irq_fall_edge, irq_rises, irq_falls));
      if (side_read_value[0] !== 32'h0 || side_read_value[1] !== 32'h0 || side_read_value[2] !== 32'h1)
        fail($sformatf("AXI reset at acknowledge %0d: IRQ_STATUS %08h IRQ_ENABLE %08h UPDATE %08h after it", offset,
                       side_read_value[0], side_read_value[1], side_read_value[2]));
    end

    // The defaults that the reset left pending load at the next in_sof and set UPDATE_DONE. A core
    // reset then ends their frame, which is 3840 pixels wide.
    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
    bench_frame(16, 8, -1, -1, 0);
    stim_count = 3;
    exp_count = 0;
    ack_trial(SIDE_NONE, 0, 0);
    expect_ack(1'b1, "load of the defaults after an AXI reset");
    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE of the defaults after an AXI reset");
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the defaults were loaded");
    expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, 32'h0870_0F00, "FRAME_SIZE after an AXI reset");
    axi_release();
    core_reset_pulse(1'b0);

    // An in_sof inside the reset, in both phases, then in each phase the two in_sofs whose acknowledge
    // falls on the reset's last edge and on the first edge after it
    for (int parity = 0; parity < 2; parity++) begin
      axi_reset_load_trial(-3, parity, 1'b1);
      axi_reset_load_trial(1 - RESET_HOLD, parity, 1'b0);
      axi_reset_load_trial(-RESET_HOLD, parity, 1'b0);
    end

    axi_acquire();
    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
    axi_write(A_CTRL, 32'h7);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    arm_load();
    bench_frame(16, 8, -1, -1, 0);
    ack_trial(SIDE_NONE, 0, 0);
    expect_ack(1'b1, "load of 16x8 after the core reset");
    axi_release();
  endtask

  // Pictures of the lock and search tests, sent as bypass frames. A flat picture gives a weak search, a
  // checkerboard of 8-pixel blocks a strong one, and the same checkerboard moved by 4 pixels a strong one
  // elsewhere. A vertical edge at column 14 puts its bin into bucket 112 at every pitch above 112. Shapes
  // are a flat picture with up to two raised rectangles, which place a few bins of known value.
  localparam int FLAT = 0;
  localparam int BLOCKS = 1;
  localparam int MOVED = 2;
  localparam int EDGE = 3;
  localparam int SHAPES = 4;
  localparam int LOCK_WIDTH = 64;
  localparam int LOCK_HEIGHT = 32;
  localparam int LOCK_PITCH_MIN = 56;
  localparam int LOCK_PITCH_MAX = 72;

  int shape_left   [0:1];
  int shape_right  [0:1];
  int shape_top    [0:1];
  int shape_bottom [0:1];
  int shape_step   [0:1];

  function automatic logic [9:0] picture_luma(input int kind, input int x, input int y);
    int shift;
    int value;
    if (kind == FLAT)
      return 10'd512;
    if (kind == EDGE)
      return (x < 14) ? 10'd492 : 10'd532;
    if (kind == SHAPES) begin
      value = 512;
      for (int i = 0; i < 2; i++)
        if (x >= shape_left[i] && x < shape_right[i] && y >= shape_top[i] && y < shape_bottom[i])
          value = value + shape_step[i];
      return 10'(value);
    end
    shift = (kind == MOVED) ? 4 : 0;
    return ((((x + 8 - shift) / 8) + ((y + 8 - shift) / 8)) % 2 == 0) ? 10'd532 : 10'd492;
  endfunction

  // Appends a frame, the first pair 'gap' idle cycles after the last one
  task automatic picture_frame(input int kind, input int width, input int height, input int gap);
    int pairs;
    logic [39:0] data;
    build_pairs = width / 2;
    build_rows = height;
    pairs = build_pairs;
    for (int y = 0; y < build_rows; y++) begin
      for (int x = 0; x < build_pairs; x++) begin
        data = {10'd512, picture_luma(kind, 2 * x + 1, y), 10'd512, picture_luma(kind, 2 * x, y)};
        stim_count = stim_count + 1;
        stim_mem[stim_count] = {20'((x == 0 && y == 0) ? gap : 0), 1'b0, 1'b0, 1'(x == 0 && y == 0),
                                1'(x == pairs - 1), data};
        exp_count = exp_count + 1;
        exp_mem[exp_count] = {1'(x == 0 && y == 0), 1'(x == pairs - 1), data};
      end
    end
  endtask

  // One frame, then wait for its search (if any) to end; returns LOCK_STATUS, COL_GRID, ROW_GRID, IRQ_STATUS
  task automatic lock_step(input int kind, input int width, input int height, output logic [31:0] status,
                           output logic [31:0] col_grid, output logic [31:0] row_grid,
                           output logic [31:0] events);
    int start;
    axi_acquire();
    axi_write(A_IRQ_STATUS, 32'h1F);
    axi_release();
    stim_count = 0;
    exp_count = 0;
    picture_frame(kind, width, height, 0);
    run_bench_frame();
    idle_cycles(300);
    start = cycle;
    axi_acquire();
    do begin
      axi_read(A_LOCK_STATUS, status);
      if (cycle - start > search_bound(clamp_width(12'(width)), clamp_height(12'(height))) + 1000) begin
        fail("search of a lock frame does not end");
        break;
      end
    end while (status[2] !== 1'b0);
    axi_read(A_COL_GRID, col_grid);
    axi_read(A_ROW_GRID, row_grid);
    axi_read(A_IRQ_STATUS, events);
    axi_release();

    // A frame that starts during the clear sweep after a search is not accumulated
    idle_cycles(300);
  endtask

  // Search results worked out by hand, from the first strong search of an axis with LOCK_COUNT = 1. One
  // row raised by s from column c to the right edge scores only at the column boundary c, with S =
  // (s - DET_THR + 3) >> 2, and rows raised across the whole width score only at the first of them. A bin
  // at column x falls into bucket 8x mod n, so with one large bin the peak of pitch n is that bin, and
  // its phase is the lowest window start that reaches the bucket.
  //
  // 1. 16x8, bins 4 at column 6 and 1 at column 1, pitches 120 and 121, HARMONIC_MARGIN 7. Score(120) =
  //    480 and score(121) = 484 > 480 + (480 >> 7) = 483, so the columns lock at pitch 121, phase 41. It is
  //    the first search after power-up, so buckets that its start failed to clear would show.
  // 2. 512x8, rows 6 and 7 raised by 34: row bin 6 is 512 * 8 = 4096, scaled by 1 to 2048, and only the
  //    second histogram word holds it. The rows lock at pitch 121, phase 41, and the columns stay locked
  //    after a weak search.
  // 3. A search of the edge picture over pitches 120..192 is aborted, then 64x32 with a bin 1 at column 1
  //    and HARMONIC_MARGIN 15, where every larger pitch wins: the columns move to pitch 192, phase 1.
  // 4. 16x8 as in 1 with the bin 1 left out, pitch 122 alone: the locked pitch 192 is out of range, and the
  //    smaller pitch takes the columns to pitch 122, phase 41. UNLOCK_COUNT 4 keeps the rows through the
  //    weak row searches of this probe and the next.
  // 5. Bins 8 at column 6 and 9 at column 1, pitch 122 alone, HYST_MARGIN 3. The winner (122, 1) scores
  //    9 x 122 = 1098, and the locked window at phase 41 scores 8 x 122 = 976, so the winner needs more
  //    than 976 + (976 >> 3) = 1098 and the lock stays without LOCK_CHANGE.
  localparam int PROBES = 5;
  localparam int ABORT_GAP = 322;

  int          probe_width   [0:PROBES-1] = '{16, 512, 64, 16, 16};
  int          probe_height  [0:PROBES-1] = '{8, 8, 32, 8, 8};
  logic [31:0] probe_range   [0:PROBES-1] = '{32'h0079_0078, 32'h0079_0078, 32'h00C0_0078, 32'h007A_007A,
                                             32'h007A_007A};
  logic [31:0] probe_control [0:PROBES-1] = '{32'h0103_1371, 32'h0103_1371, 32'h0103_13F1, 32'h0104_1371,
                                             32'h0104_1371};
  int          probe_shapes  [0:2*PROBES-1][0:4] = '{'{6, 16, 2, 3, 18}, '{1, 16, 5, 6, 6},
                                                     '{0, 512, 6, 8, 34}, '{0, 0, 0, 0, 0},
                                                     '{1, 64, 13, 14, 6}, '{0, 0, 0, 0, 0},
                                                     '{6, 16, 2, 3, 18}, '{0, 0, 0, 0, 0},
                                                     '{6, 16, 2, 3, 33}, '{1, 16, 5, 6, 37}};
  logic [1:0]  probe_locked  [0:PROBES-1] = '{2'b01, 2'b11, 2'b11, 2'b11, 2'b11};
  logic [15:0] probe_col     [0:PROBES-1] = '{16'h2979, 16'h2979, 16'h01C0, 16'h297A, 16'h297A};
  logic [15:0] probe_row     [0:PROBES-1] = '{16'h0000, 16'h2979, 16'h2979, 16'h2979, 16'h2979};
  logic [2:0]  probe_events  [0:PROBES-1] = '{3'b101, 3'b101, 3'b101, 3'b101, 3'b001};

  task automatic search_probes();
    logic [31:0] status;
    logic [31:0] col_grid;
    logic [31:0] row_grid;
    logic [31:0] events;
    int width;
    int height;

    $display("dbf_tb: search probes");
    for (int probe = 0; probe < PROBES; probe++) begin
      width = probe_width[probe];
      height = probe_height[probe];
      for (int i = 0; i < 2; i++) begin
        shape_left[i] = probe_shapes[2 * probe + i][0];
        shape_right[i] = probe_shapes[2 * probe + i][1];
        shape_top[i] = probe_shapes[2 * probe + i][2];
        shape_bottom[i] = probe_shapes[2 * probe + i][3];
        shape_step[i] = probe_shapes[2 * probe + i][4];
      end
      axi_acquire();
      axi_write(A_CTRL, 32'hC);
      axi_write(A_FRAME_SIZE, {4'd0, 12'(height), 4'd0, 12'(width)});
      axi_write(A_SEARCH_RANGE, probe_range[probe]);
      axi_write(A_SEARCH_CTRL, probe_control[probe]);
      axi_write(A_UPDATE, 32'h1);
      axi_write(A_IRQ_STATUS, 32'h1F);
      axi_release();
      wait_after_reset();

      // The gap puts the next in_sof early in the edge picture's search, at a point where bucket 112 is full
      if (probe == 2) begin
        stim_count = 0;
        exp_count = 0;
        picture_frame(EDGE, width, height, 0);
        picture_frame(SHAPES, width, height, ABORT_GAP);
        run_bench_frame();
        idle_cycles(300);
        axi_acquire();
        axi_read(A_IRQ_STATUS, events);
        axi_release();
        if (events[2:1] !== 2'b10)
          fail($sformatf("search probe %0d: IRQ_STATUS %h after the edge picture, expected SEARCH_ABORT alone",
                         probe, events));
      end

      lock_step(SHAPES, width, height, status, col_grid, row_grid, events);
      $display("dbf_tb: search probe %0d: LOCK_STATUS %h COL_GRID %h ROW_GRID %h IRQ_STATUS %h", probe, status,
               col_grid, row_grid, events);
      if (status[1:0] !== probe_locked[probe] || col_grid !== {16'd0, probe_col[probe]} ||
          row_grid !== {16'd0, probe_row[probe]})
        fail($sformatf("search probe %0d: LOCK_STATUS %h COL_GRID %h ROW_GRID %h, expected %b %h %h", probe,
                       status, col_grid, row_grid, probe_locked[probe], probe_col[probe], probe_row[probe]));
      if (events[3:1] !== probe_events[probe])
        fail($sformatf("search probe %0d: IRQ_STATUS %h, expected %b in LOCK_CHANGE, SEARCH_ABORT and SEARCH_DONE",
                       probe, events, probe_events[probe]));
    end

    // Back to the power-up state for the lock tests
    both_resets();
  endtask

  task automatic lock_tests();
    logic [31:0] status;
    logic [31:0] col_grid;
    logic [31:0] row_grid;
    logic [31:0] events;
    logic [31:0] blocks_grid;
    logic [31:0] moved_grid;
    int kinds [0:10] = '{BLOCKS, FLAT, BLOCKS, BLOCKS, MOVED, BLOCKS, MOVED, MOVED, FLAT, FLAT, FLAT};
    logic [1:0] locked [0:10] = '{2'b00, 2'b00, 2'b00, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b00};
    bit change [0:10] = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1};

    search_probes();

    // Pitches 56 to 72 hold both checkerboards, and a search over them takes a tenth of the full range
    $display("dbf_tb: lock tests");
    axi_acquire();
    axi_write(A_FRAME_SIZE, {4'd0, 12'(LOCK_HEIGHT), 4'd0, 12'(LOCK_WIDTH)});
    axi_write(A_SEARCH_RANGE, {8'd0, 8'(LOCK_PITCH_MAX), 8'd0, 8'(LOCK_PITCH_MIN)});
    axi_write(A_CTRL, 32'hC);
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    wait_after_reset();

    // A weak search clears the candidate, LOCK_COUNT wins lock, a win of the locked grid clears the
    // candidate again, LOCK_COUNT wins in a row replace the lock, UNLOCK_COUNT weak searches drop it
    for (int step = 0; step < 11; step++) begin
      lock_step(kinds[step], LOCK_WIDTH, LOCK_HEIGHT, status, col_grid, row_grid, events);
      $display("dbf_tb: lock step %0d: LOCK_STATUS %h COL_GRID %h ROW_GRID %h IRQ_STATUS %h", step, status,
               col_grid, row_grid, events);
      if (status[1:0] !== locked[step])
        fail($sformatf("lock step %0d: LOCK_STATUS %h, expected locked bits %b", step, status, locked[step]));
      if (events[1] !== 1'b1)
        fail($sformatf("lock step %0d: no SEARCH_DONE (IRQ_STATUS %h)", step, events));
      if (events[3] !== change[step])
        fail($sformatf("lock step %0d: LOCK_CHANGE %b, expected %b", step, events[3], change[step]));
      if (events[2] !== 1'b0)
        fail($sformatf("lock step %0d: SEARCH_ABORT set", step));
      if (!locked[step][0] && (col_grid !== 32'd0 || row_grid !== 32'd0))
        fail($sformatf("lock step %0d: grids %h %h while unlocked, expected 0", step, col_grid, row_grid));
      if (locked[step][0] && (col_grid[31:16] !== 16'd0 || row_grid[31:16] !== 16'd0 ||
                              col_grid[7:0] < 8'(LOCK_PITCH_MIN) || row_grid[7:0] < 8'(LOCK_PITCH_MIN) ||
                              col_grid[7:0] > 8'(LOCK_PITCH_MAX) || row_grid[7:0] > 8'(LOCK_PITCH_MAX)))
        fail($sformatf("lock step %0d: locked grids %h %h outside %0d..%0d", step, col_grid, row_grid,
                       LOCK_PITCH_MIN, LOCK_PITCH_MAX));
      if (step == 3)
        blocks_grid = col_grid;
      if (step >= 4 && step <= 6 && col_grid !== blocks_grid)
        fail("lock replaced without LOCK_COUNT wins in a row");
      if (step == 7)
        moved_grid = col_grid;
      if (step == 7 && moved_grid === blocks_grid)
        fail("lock not moved by the moved picture");
    end

    // SEARCH_FRAMES = 3: the search waits for the third frame
    axi_acquire();
    axi_write(A_SEARCH_CTRL, 32'h0103_2343);
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    for (int frame = 1; frame <= 3; frame++) begin
      lock_step(BLOCKS, LOCK_WIDTH, LOCK_HEIGHT, status, col_grid, row_grid, events);
      if (events[1] !== (frame == 3))
        fail($sformatf("SEARCH_FRAMES 3, frame %0d: SEARCH_DONE %b", frame, events[1]));
      if (status[1:0] !== 2'b00)
        fail($sformatf("SEARCH_FRAMES 3, frame %0d: LOCK_STATUS %h, expected unlocked", frame, status));
    end

    // SEARCH_FRAMES = 0 counts as 1, and the candidate of the last search locks
    axi_acquire();
    axi_write(A_SEARCH_CTRL, 32'h0103_2340);
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    lock_step(BLOCKS, LOCK_WIDTH, LOCK_HEIGHT, status, col_grid, row_grid, events);
    if (events[1] !== 1'b1 || status[1:0] !== 2'b11 || col_grid !== blocks_grid)
      fail($sformatf("SEARCH_FRAMES 0: IRQ_STATUS %h LOCK_STATUS %h COL_GRID %h, expected a search locking %h",
                     events, status, col_grid, blocks_grid));
  endtask

  // Back-to-back frames. Each trial searches the first frame of the back_to_back case alone, then
  // sends a pair: a frame whose own search would move the lock, and the second frame with its
  // settings written during the first. Whatever the spacing, the second in_sof aborts the pair's
  // search, and a third frame with its own settings is then searched normally.
  localparam int SOF_SPACINGS = 3;
  localparam int CLEAR_WAIT = 300;

  int first_last_pair_cycle;
  int second_sof_cycle;

  // The second frame's settings, written once half of the pair's first frame is in
  task automatic second_settings(input int start, input int pairs);
    wait (in_transfers >= start + pairs / 2);
    axi_acquire();
    for (int i = 1; i <= regs_count; i++)
      axi_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    axi_release();
    wait (in_transfers >= start + pairs);
    first_last_pair_cycle = cycle;
    wait (in_transfers > start + pairs);
    second_sof_cycle = cycle;
  endtask

  // Wait for the end of any search, then read the phase's checks and SEARCH_CYCLES
  task automatic back_to_back_checks(input string what, output logic [31:0] search_cycles);
    int start;
    logic [31:0] status;
    logic [31:0] data;
    logic [75:0] entry;

    start = cycle;
    axi_acquire();
    do begin
      axi_read(A_LOCK_STATUS, status);
      if (cycle - start > search_bound(core_width(), core_height()) + 1000) begin
        fail($sformatf("%0s: search does not end", what));
        break;
      end
    end while (status[2] !== 1'b0);
    for (int i = 1; i <= check_count; i++) begin
      entry = check_mem[i];
      axi_read(entry[75:64], data);
      if ((data & entry[63:32]) !== entry[31:0])
        fail($sformatf("%0s: %03h reads %08h, (read & %08h) should be %08h as the model gives",
                       what, entry[75:64], data, entry[63:32], entry[31:0]));
    end
    axi_read(A_SEARCH_CYCLES, search_cycles);
    axi_release();
    $display("dbf_tb: %0s: SEARCH_CYCLES %0d", what, search_cycles);
  endtask

  task automatic back_to_back_tests();
    string saved_case;
    string what;
    bit cut;
    int pair_count;
    int second_index;
    int spacing;
    int start;
    int reference;
    logic [31:0] data;

    $display("dbf_tb: back-to-back frames");
    saved_case = case_name;
    case_name = "back_to_back";
    if (!(load_case() && phase_count == 3 && load_phase(1))) begin
      fail("back_to_back case not loaded");
      case_name = saved_case;
      return;
    end

    // The second frame starts at the pair's second in_sof, whose idle is the case's own spacing
    second_index = 0;
    pair_count = 0;
    for (int i = 1; i <= stim_count && second_index == 0; i++)
      if (!stim_mem[i][42]) begin
        if (stim_mem[i][41] && pair_count > 0)
          second_index = i;
        else
          pair_count = pair_count + 1;
      end
    if (second_index == 0) begin
      fail("back_to_back: no second frame in the pair");
      case_name = saved_case;
      return;
    end

    reference = -1;
    for (int trial = 0; trial <= SOF_SPACINGS; trial++) begin
      both_resets();

      // The first frame alone gives the lock before the pair and the reference SEARCH_CYCLES
      void'(load_phase(0));
      write_regs();
      wait_after_reset();
      while (stim_count > 0 && stim_mem[stim_count][42])
        stim_count = stim_count - 1;
      exp_index = 1;
      compare_mode = COMPARE_EXACT;
      send_stimulus(0, 1'b0, 1'b0, cut);
      wait_outputs();
      back_to_back_checks("first frame alone", data);
      if (reference < 0)
        reference = int'(data);
      else if (int'(data) != reference)
        fail($sformatf("first frame alone: SEARCH_CYCLES %0d, earlier %0d", data, reference));

      // The histograms are swept for 256 cycles after a search ends, and a frame that starts in the
      // sweep is not accumulated, so we wait it out before the pair.
      start = cycle;
      wait (cycle >= start + CLEAR_WAIT);

      // The pair, with the second in_sof presented 0, 1 or 2 cycles after the last pair, or inside the search
      void'(load_phase(1));
      spacing = trial < SOF_SPACINGS ? trial : int'(stim_mem[second_index][63:44]);
      stim_mem[second_index][63:44] = 20'(spacing);
      what = $sformatf("back-to-back, second in_sof presented %0d cycles after the first frame", spacing);
      exp_index = 1;
      compare_mode = COMPARE_EXACT;
      start = in_transfers;
      fork
        send_stimulus(0, 1'b0, 1'b0, cut);
        second_settings(start, pair_count);
      join
      wait_outputs();
      $display("dbf_tb: %0s: taken %0d cycles after the last pair", what,
               second_sof_cycle - first_last_pair_cycle);
      back_to_back_checks(what, data);
      if (int'(data) != reference)
        fail($sformatf("%0s: SEARCH_CYCLES %0d, the last completed search gave %0d", what, data, reference));

      // A third frame with its own settings, searched normally
      void'(load_phase(2));
      write_regs();
      while (stim_count > 0 && stim_mem[stim_count][42])
        stim_count = stim_count - 1;
      exp_index = 1;
      compare_mode = COMPARE_EXACT;
      send_stimulus(0, 1'b0, 1'b0, cut);
      wait_outputs();
      back_to_back_checks($sformatf("third frame after spacing %0d", spacing), data);
    end
    case_name = saved_case;
  endtask

  // Frames of 16x10 after long blanking. The line readers count rows in 13 bits, so a reader that ran
  // on past the height of its frame would come back to row 3 about 8192 - H cycles later and read it
  // again, and a read still on its way at the next in_sof would land in the new frame's queue. The
  // in_sof of each frame after the first comes 8185 to 8215 cycles after the last pair of the frame
  // before, 5 cycles apart, which spans that point with room to spare.
  localparam int LATE_GAPS = 7;
  localparam int LATE_GAP_FIRST = 8185;
  localparam int LATE_GAP_STEP = 5;

  task automatic late_sof_tests();
    int first;
    $display("dbf_tb: late in_sof");
    axi_acquire();
    axi_write(A_CTRL, 32'h4);
    axi_write(A_FRAME_SIZE, {4'd0, 12'd10, 4'd0, 12'd16});
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    stim_count = 0;
    exp_count = 0;
    for (int k = 0; k <= LATE_GAPS; k++) begin
      first = stim_count + 1;
      bench_frame_add(16, 10, -1, -1, 0, 0);
      if (k > 0)
        stim_mem[first][63:44] = 20'(LATE_GAP_FIRST + (k - 1) * LATE_GAP_STEP);
    end
    run_bench_frame();
  endtask

  // First edge of a reset. The core reset lands on an input transfer, and the AXI reset on a write or
  // a read whose handshake completes there. Neither transfer may leave a trace.
  localparam logic [39:0] MARK_PAIR = 40'hA5_5A3C_C3E1;
  localparam int FIRST_EDGE_HOLD = 8;
  localparam logic [39:0] GREY_PAIR = 40'h80_2008_0200;

  bit mark_watch = 1'b0;
  int mark_seen;

  always @(posedge core_clk)
    if (mark_watch && c_out_valid === 1'b1 && c_out_data === MARK_PAIR)
      mark_seen = mark_seen + 1;

  task automatic core_first_edge_test();
    bit cut;
    int sofs;
    int release_cycle;
    int taken_cycle;

    $display("dbf_tb: core reset at the edge of an input transfer");
    axi_acquire();
    wait_quiet();
    axi_write(A_CTRL, 32'h4);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    axi_write(A_UPDATE, 32'h1);
    axi_release();
    bench_frame(16, 8, -1, -1, 0);
    run_bench_frame();
    idle_cycles(100);

    // Three rows and a half at full rate, then the marked pair with the reset
    bench_frame(16, 8, -1, -1, 0);
    stim_count = 28;
    exp_count = 0;
    compare_mode = COMPARE_COUNT;
    exp_index = 1;
    send_stimulus(0, 1'b0, 1'b0, cut);
    mark_seen = 0;
    mark_watch = 1'b1;
    in_valid = 1'b1;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_data = MARK_PAIR;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_resets = core_resets + 1;
    core_reset_bookkeeping();
    @(posedge core_clk);
    if (c_in_ready !== 1'b1)
      fail("core reset test: in_ready low at the first reset edge, so no transfer was placed there");
    for (int k = 1; k <= FIRST_EDGE_HOLD; k++) begin
      @(posedge core_clk);
      if (c_in_ready !== 1'b0 || c_out_valid !== 1'b0)
        fail($sformatf("core reset test: in_ready %b out_valid %b at edge r+%0d", c_in_ready, c_out_valid, k));
    end
    #(drive_ns);

    // The next frame's first pair in the first cycle after the reset
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    release_cycle = cycle;
    sofs = sof_count;
    bench_frame(16, 8, -1, -1, 0);
    compare_mode = COMPARE_EXACT;
    exp_index = 1;
    taken_cycle = -1;
    fork
      begin
        wait (sof_count != sofs);
        taken_cycle = cycle;
      end
      run_bench_frame();
    join
    if (taken_cycle < 0 || taken_cycle - release_cycle > 8)
      fail($sformatf("core reset test: first pair after the reset taken %0d cycles after the release",
                     taken_cycle - release_cycle));
    idle_cycles(100);
    mark_watch = 1'b0;
    if (mark_seen != 0)
      fail($sformatf("core reset test: the pair presented at the first reset edge left the block %0d times",
                     mark_seen));
  endtask

  // A write (AW and W) or a read presented with its readies high at the first edge of an AXI reset
  task automatic axi_first_edge_test(input bit write);
    string what;
    logic [31:0] data;
    int done_cycle;
    int ar_cycle;
    int strays;

    what = write ? "AXI reset at a write" : "AXI reset at a read";
    $display("dbf_tb: %0s", what);
    axi_acquire();
    axi_align();
    if (write) begin
      s_axi_awaddr = A_IRQ_ENABLE;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'h3F;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = A_ID;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_aresetn = 1'b0;
    shadow_axi_reset();
    @(posedge axi_clk_out);
    if (write ? {a_awready, a_wready} !== 2'b11 : a_arready !== 1'b1)
      fail($sformatf("%0s: readies aw=%b w=%b ar=%b at the first reset edge, so no handshake was placed there",
                     what, a_awready, a_wready, a_arready));
    #(drive_ns);
    axi_idle_inputs();
    strays = 0;
    for (int k = 1; k <= FIRST_EDGE_HOLD / 2; k++) begin
      @(posedge axi_clk_out);
      if ({a_awready, a_wready, a_arready} !== 3'b000)
        fail($sformatf("%0s: readies aw=%b w=%b ar=%b at edge R+%0d", what, a_awready, a_wready, a_arready, 2 * k));
      if (a_bvalid !== 1'b0 || a_rvalid !== 1'b0)
        strays = strays + 1;
      #(drive_ns);
    end

    // The next access in the first cycle after the reset, while responses stay watched
    s_axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    axi_reset_sof = sof_count;
    fork
      for (int k = 0; k < 12; k++) begin
        @(posedge axi_clk_out);
        if (write ? a_bvalid === 1'b1 : a_rvalid === 1'b1)
          strays = strays + 1;
      end
      if (write)
        axi_read_full(A_IRQ_ENABLE, 1'b1, data, ar_cycle);
      else
        axi_write_full(A_IRQ_ENABLE, 32'h0, 4'hF, 1'b1, done_cycle);
    join
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (strays != 0)
      fail($sformatf("%0s: %0d edges with a response for the request taken at the first reset edge", what, strays));
    if (write && data !== 32'h0)
      fail($sformatf("%0s: IRQ_ENABLE reads %08h after it, the write should be dropped", what, data));
    if (!write)
      expect_read(A_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID after it"});
    axi_release();
  endtask

  // A pending load of 16x8 and an in_sof taken by an idle core so that it loads at R + offset, R being
  // the first edge of an AXI reset. A load at R or before takes 16x8 and a later one the defaults.
  // Every acknowledge falls inside the reset, so UPDATE reads 1 and UPDATE_DONE 0 after it.
  task automatic axi_reset_load_edge(input int offset);
    string what;
    bit ok;
    bit narrow;
    int edges;
    int taken;
    int waited;

    what = $sformatf("load at R%0s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    axi_acquire();
    axi_write(A_CTRL, 32'h4);
    axi_write(A_FRAME_SIZE, 32'h0008_0010);
    axi_write(A_IRQ_STATUS, 32'h3F);
    axi_write(A_GEOM_STATUS, 32'hF);
    axi_write(A_UPDATE, 32'h1);
    compare_mode = COMPARE_COUNT;
    outputs_counted = 0;

    // Core edges from an AXI edge E: R is E+4 and the in_sof one edge ahead of the load
    axi_align();
    edges = axi_cycle;
    for (int k = 1; k <= 5; k++) begin
      if (k == 3 + offset) begin
        in_valid = 1'b1;
        in_sof = 1'b1;
        in_eol = 1'b0;
        in_data = GREY_PAIR;
      end
      if (k == 4) begin
        s_axi_aresetn = 1'b0;
        axi_idle_inputs();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        shadow_axi_reset();
      end
      @(posedge core_clk);
      if (k == 3 + offset && c_in_ready !== 1'b1)
        fail($sformatf("%0s: in_sof not taken, in_ready low", what));
      #(drive_ns);
      if (k == 3 + offset)
        input_idle();
      if (k == 4 && axi_cycle != edges + 2)
        fail($sformatf("%0s: R is not an AXI edge", what));
    end
    repeat (3)
      axi_align();
    s_axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    axi_reset_sof = sof_count;
    shadow_axi_reset();
    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h1, {what, ": UPDATE after the reset"});
    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": IRQ_STATUS after the reset"});

    // The rest of a 16-pixel row, then a second row. A core that loaded 16x8 takes the second row at
    // full rate. One that loaded the defaults pads the first row to 3840 pixels before it, and since
    // the input stage can hold a pair as in_ready falls, the whole row is timed.
    for (int x = 1; x < 8; x++) begin
      send_pair(1'b0, x == 7, GREY_PAIR, ok);
      if (!ok)
        break;
    end
    in_valid = 1'b1;
    in_sof = 1'b0;
    in_data = GREY_PAIR;
    taken = 0;
    waited = 0;
    while (taken < 8 && waited < 40) begin
      in_eol = taken == 7;
      @(posedge core_clk);
      waited = waited + 1;
      if (c_in_ready === 1'b1)
        taken = taken + 1;
      #(drive_ns);
    end
    input_idle();
    narrow = taken == 8;
    $display("dbf_tb: %0s: the second row %0s", what, narrow ? "taken at full rate, so 16x8 was loaded" :
             "held back, so a wider frame was loaded");
    if (narrow != (offset <= 0))
      fail($sformatf("%0s: the core loaded %0s, expected %0s", what, narrow ? "16x8" : "another size",
                     offset <= 0 ? "16x8" : "the defaults"));

    // A 16x8 frame is sent to its end, a wider one ended by a core reset
    if (narrow) begin
      for (int i = 0; i < 6 * 8; i++) begin
        send_pair(1'b0, i % 8 == 7, GREY_PAIR, ok);
        if (!ok)
          break;
      end
      idle_cycles(200);
      if (outputs_counted != 64)
        fail($sformatf("%0s: %0d pairs out for a 16x8 frame", what, outputs_counted));
    end else begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_resets = core_resets + 1;
      core_reset_bookkeeping();
      repeat (FIRST_EDGE_HOLD)
        @(posedge core_clk);
      #(drive_ns);
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      idle_cycles(20);
    end
    compare_mode = COMPARE_EXACT;
    axi_release();
  endtask

  task automatic first_edge_axi_tests();
    axi_acquire();
    wait_quiet();
    axi_release();
    axi_first_edge_test(1'b1);
    axi_first_edge_test(1'b0);
    $display("dbf_tb: loads around the first edge of an AXI reset");
    for (int offset = -2; offset <= 2; offset++)
      axi_reset_load_edge(offset);
  endtask

  // Power-up and the run

  task automatic power_up();
    logic [31:0] data;
    int ar_cycle;
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    input_idle();
    shadow_axi_reset();
    shadow_core_reset();
    started = 1'b1;

    // Nothing is judged until a reset edge has acted; the start state may be random
    repeat (2)
      @(posedge core_clk);
    core_checks_on = 1'b1;
    repeat (18)
      @(posedge core_clk);
    #(drive_ns);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    @(posedge core_clk);
    divider_started = 1'b1;
    repeat (2)
      axi_align();
    axi_checks_on = 1'b1;
    repeat (4)
      axi_align();
    axi_acquire();
    s_axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    axi_reset_sof = sof_count;
    axi_read_full(A_ID, 1'b1, data, ar_cycle);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after power-up", data));
    check_defaults("after power-up");
    axi_release();
  endtask

  initial begin
    notes = 0;
    phase = 0;
    hold_pending = 1'b0;
    rhold_pending = 1'b0;
    bhold_pending = 1'b0;
    axi_lock = 1'b0;
    axi_random_ready = 1'b0;
    watch_on = 1'b0;
    abort_is_error = 1'b0;
    searches_checked = 0;
    worst_per_bin = 0.0;
    worst_width = 0;
    worst_height = 0;
    searches_aborted = 0;
    busy_seen = 1'b0;
    searches_unsure = 0;
    check_pending = 1'b0;
    unsure_pending = 1'b0;
    idle_last_cycle = 0;
    core_resets = 0;
    mid_core_resets = 0;
    mid_axi_resets = 0;
    axi_reset_busy = 1'b0;
    traffic_has_lock = 1'b0;
    core_reset_axi_cycle = -1;
    exp_index = 1;
    exp_count = 0;
    compare_mode = COMPARE_EXACT;
    in_transfers = 0;
    out_transfers = 0;
    in_frame_open = 1'b0;
    out_frame_open = 1'b0;
    next_frame = 0;
    next_out_frame = 0;
    in_frame = 0;
    out_frame = 0;
    latency_off = 1'b0;
    out_ready_dropped = 1'b0;
    first_frame = -1;
    first_pairs = 0;
    worst_latency = -1000000;
    latency_frames = 0;
    latency_samples = 0;
    sof_count = 0;
    same_cycle_collisions = 0;
    update_new_first = 0;
    last_write_cycle = 0;
    clear_set_trials = 0;
    clear_outcomes = 0;
    set_outcomes = 0;
    sink_duty = 2;
    for (int i = 0; i < TRACK_MAX; i++)
      in_tag[i] = -1;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("errors=%d", errors_max))
      errors_max = 20;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 3000000;
    if (period_ns < 0.1 || period_ns > 1000.0)
      period_ns = 0.941;
    // Halves rounded to the 1 ps step so that a cycle keeps the exact period
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor((period_ns - high_ns) * 1000.0 + 0.5) / 1000.0;
    cycle_ns = low_ns + high_ns;
    drive_ns = period_ns / 5.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    sink_state = 64'hD1B5_4A32_D192_ED03 ^ {32'(seed) * 32'h9E37_79B9, 32'(seed)};
    backpressure = test_name == "backpressure";
    is_workload = test_name == "workload";
    axi_random_ready = backpressure;
    abort_is_error = is_workload;

    // Fixed inputs
    core_clk = 1'b0;
    out_ready = 1'b1;
    scan_in = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("dbf_tb: test %0s, case %0s/%0s, seed %0d, core_clk period %0.3f ns", test_name, case_root,
             case_name, seed, period_ns);
  end

  // core_clk from the run's period
  initial begin
    #(0.001);
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Watchdog, and axi_clk_out at half the core rate through both resets, once the first core reset
  // release has started the divider. It restarts at each release, so 16 core cycles hold 7 to 9 rising
  // edges.
  initial begin
    int axi_mark;
    int axi_edges;
    bit judge;
    #(0.002);
    axi_mark = axi_cycle;
    judge = 1'b0;
    while (cycle < watchdog_cycles) begin
      repeat (16)
        @(posedge core_clk);
      axi_edges = axi_cycle - axi_mark;
      axi_mark = axi_cycle;
      if (judge && (axi_edges < 7 || axi_edges > 9)) begin
        fail($sformatf("axi_clk_out gave %0d rising edges in 16 core cycles, expected 8", axi_edges));
        $display("BENCH FAIL [%0s] axi_clk_out", test_name);
        $finish;
      end
      judge = divider_started;
    end
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL [%0s] watchdog", test_name);
    $finish;
  end

  initial begin
    real pixels_per_cycle;
    #(0.002);
    power_up();
    fork
      search_watch();
    join_none
    watch_on = 1'b1;

    if (test_name == "lock")
      lock_tests();
    else
      run_case();

    if (test_name == "registers" && errors == 0) begin
      register_tests();
      update_done_tests();
    end
    if (test_name == "core_reset" && errors == 0)
      core_reset_update_tests();
    if (test_name == "axi_reset" && errors == 0)
      axi_reset_update_tests();
    if (test_name == "lock")
      back_to_back_tests();
    if (test_name == "core_reset")
      core_first_edge_test();
    if (test_name == "geometry")
      late_sof_tests();
    if (test_name == "axi_reset")
      first_edge_axi_tests();

    // Let any search of the last frame finish before the closing checks
    wait (!axi_reset_busy);
    if (in_frame_open)
      close_frame(in_frame, 1'b0);
    in_frame_open = 1'b0;
    if (out_frame_open)
      finish_frame_latency(out_frame);
    out_frame_open = 1'b0;

    if (test_name == "core_reset" && mid_core_resets == 0)
      fail("the core_reset case holds no mid-traffic core reset");
    if (test_name == "axi_reset" && mid_axi_resets == 0)
      fail("the axi_reset case holds no mid-traffic AXI reset");

    if (is_workload) begin
      if (first_frame < 0 || first_pairs < 2) begin
        fail("no frame to measure throughput on");
      end else begin
        pixels_per_cycle = 2.0 * first_pairs / (first_last_cycle - first_sof_cycle + 1);
        $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
        if (pixels_per_cycle < 2.0)
          fail($sformatf("pixels_per_cycle %0.4f below 2.0 (%0d pairs in %0d cycles)", pixels_per_cycle,
                         first_pairs, first_last_cycle - first_sof_cycle + 1));
      end
      if (latency_frames == 0) begin
        fail("no frame gave a latency figure");
      end else begin
        $display("FIGURE latency_over_two_lines %0d", worst_latency);
        if (worst_latency > LATENCY_LIMIT)
          fail($sformatf("latency_over_two_lines %0d over %0d", worst_latency, LATENCY_LIMIT));
      end
      if (searches_checked == 0)
        fail("no completed search was seen, SEARCH_CYCLES unchecked");
    end

    // The goal judges the worst search of every run against 50 cycles a bin
    if (searches_checked > 0) begin
      $display("dbf_tb: worst search %0dx%0d at %0.2f cycles a bin", worst_width, worst_height, worst_per_bin);
      $display("FIGURE search_cycles_per_bin %0.2f", worst_per_bin);
    end

    $display("dbf_tb: %0d cycles, %0d pairs in, %0d out, %0d frames, %0d searches checked, %0d aborted, %0d unsure, %0d notes",
             cycle, in_transfers, out_transfers, next_frame, searches_checked, searches_aborted, searches_unsure, notes);
    if (latency_frames > 0)
      $display("dbf_tb: latency over two lines %0d cycles at worst, over %0d frames and %0d pairs", worst_latency,
               latency_frames, latency_samples);
    else
      $display("dbf_tb: no frame measured for latency");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%0s] %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
