diff --git a/tb/dbf_frame4k_tb.sv b/tb/dbf_frame4k_tb.sv
index 25a447c..e562442 100644
--- a/tb/dbf_frame4k_tb.sv
+++ b/tb/dbf_frame4k_tb.sv
@@ -30,7 +30,7 @@ module dbf_frame4k_tb;
   localparam logic [11:0] A_ROW_GRID      = 12'h048;
   localparam logic [11:0] A_IRQ_STATUS    = 12'h050;
   localparam logic [11:0] A_SEARCH_CYCLES = 12'h05C;
-  localparam logic [31:0] ID_VALUE        = 32'h4442_4601;
+  localparam logic [31:0] ID_VALUE        = 32'h4442_4602;
 
   // DUT ports
   logic        core_clk;
diff --git a/tb/dbf_tb.sv b/tb/dbf_tb.sv
index 51d7c7b..03ff4bd 100644
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -45,7 +45,8 @@ module dbf_tb;
   localparam logic [11:0] A_IRQ_ENABLE    = 12'h054;
   localparam logic [11:0] A_GEOM_STATUS   = 12'h058;
   localparam logic [11:0] A_SEARCH_CYCLES = 12'h05C;
-  localparam logic [31:0] ID_VALUE        = 32'h4442_4601;
+  localparam logic [31:0] ID_VALUE        = 32'h4442_4602;
+  localparam logic [31:0] UPDATE_DONE     = 32'h0000_0020;
 
   // DUT ports
   logic        core_clk;
@@ -227,7 +228,7 @@ module dbf_tb;
       A_SEARCH_CTRL:  return 32'h0FFF_FFFF;
       A_MANUAL_COL:   return 32'h00FF_FF01;
       A_MANUAL_ROW:   return 32'h00FF_FF01;
-      A_IRQ_ENABLE:   return 32'h0000_001F;
+      A_IRQ_ENABLE:   return 32'h0000_003F;
       default:        return 32'h0;
     endcase
   endfunction
@@ -238,7 +239,7 @@ module dbf_tb;
 
   logic [31:0] reg_value  [0:15];
   logic [31:0] core_value [0:15];
-  logic [4:0]  irq_enable_value;
+  logic [5:0]  irq_enable_value;
   bit          update_pending;
   bit          regs_dirty;
   bit          reload_request;
@@ -256,7 +257,7 @@ module dbf_tb;
   function automatic void shadow_axi_reset();
     for (int i = 0; i < 16; i++)
       reg_value[i] = reg_default(12'(4 * i));
-    irq_enable_value = 5'd0;
+    irq_enable_value = 6'd0;
     update_pending = 1'b1;
     regs_dirty = 1'b0;
   endfunction
@@ -278,7 +279,7 @@ module dbf_tb;
         regs_dirty = 1'b0;
       end
     end else if (address == A_IRQ_ENABLE) begin
-      irq_enable_value = 5'(byte_merge({27'd0, irq_enable_value}, data, strb));
+      irq_enable_value = 6'(byte_merge({26'd0, irq_enable_value}, data, strb));
     end
   endfunction
 
@@ -458,6 +459,7 @@ module dbf_tb;
   int exp_index;
   int compare_mode;
   int outputs_counted;
+  logic [41:0] counted_first [0:7];
   int in_transfers;
   int out_transfers;
   int last_output_cycle;
@@ -624,6 +626,8 @@ module dbf_tb;
     out_transfers = out_transfers + 1;
     last_output_cycle = cycle;
     if (compare_mode == COMPARE_COUNT) begin
+      if (outputs_counted < 8)
+        counted_first[outputs_counted] = got;
       outputs_counted = outputs_counted + 1;
     end else if (exp_index > exp_count) begin
       fail($sformatf("unexpected output pair sof=%b eol=%b data=%010h after the %0d expected",
@@ -718,8 +722,32 @@ module dbf_tb;
   bit          bhold_pending;
   logic [1:0]  bhold_value;
 
+  // irq after each axi_clk edge and the core cycle of each edge, for the tests that time the acknowledge
+  localparam int EDGE_LOG = 256;
+  logic        irq_after_edge [0:EDGE_LOG-1];
+  int          edge_cycle     [0:EDGE_LOG-1];
+  logic        irq_level = 1'b0;
+  int          irq_rises;
+  int          irq_falls;
+  int          irq_rise_edge;
+  int          irq_fall_edge;
+
   always @(posedge axi_clk_out) begin
     axi_cycle = axi_cycle + 1;
+
+    // a_irq was sampled before this edge, so it is irq after the previous one
+    edge_cycle[axi_cycle % EDGE_LOG] = cycle;
+    irq_after_edge[(axi_cycle - 1) % EDGE_LOG] = a_irq;
+    if (a_irq === 1'b1 && irq_level !== 1'b1) begin
+      irq_rises = irq_rises + 1;
+      irq_rise_edge = axi_cycle - 1;
+    end
+    if (a_irq !== 1'b1 && irq_level === 1'b1) begin
+      irq_falls = irq_falls + 1;
+      irq_fall_edge = axi_cycle - 1;
+    end
+    irq_level = a_irq;
+
     if (started && axi_checks_on) begin
       if (!axi_reset_prev && !s_axi_aresetn) begin
         if ({a_awready, a_wready, a_arready} !== 3'b000)
@@ -968,7 +996,7 @@ module dbf_tb;
       @(posedge axi_clk_out);
       irq_after = a_irq;
       #(drive_ns);
-      expected_irq = |(data[4:0] & irq_enable_value);
+      expected_irq = |(data[5:0] & irq_enable_value);
       if (irq_at_request !== expected_irq && irq_at_data !== expected_irq && irq_after !== expected_irq)
         fail($sformatf("irq=%b with IRQ_STATUS=%h and IRQ_ENABLE=%h", irq_at_data, data, irq_enable_value));
     end
@@ -1208,7 +1236,7 @@ module dbf_tb;
   // AXI accesses that run across a core reset and start again in its first cycle after
   task automatic core_reset_traffic();
     int step;
-    logic [4:0] saved_enable;
+    logic [5:0] saved_enable;
     axi_acquire();
     traffic_has_lock = 1'b1;
     step = 0;
@@ -1217,10 +1245,10 @@ module dbf_tb;
       step = step + 1;
       if (core_in_reset && step % 11 == 5) begin
         saved_enable = irq_enable_value;
-        axi_write(A_IRQ_ENABLE, 32'h1F);
-        expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE during core reset");
+        axi_write(A_IRQ_ENABLE, 32'h3F);
+        expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE during core reset");
         traffic_read(6, 1'b0);
-        axi_write(A_IRQ_ENABLE, {27'd0, saved_enable});
+        axi_write(A_IRQ_ENABLE, {26'd0, saved_enable});
       end
     end
     traffic_parked = 1'b1;
@@ -1768,7 +1796,7 @@ module dbf_tb;
     logic [31:0] data;
     logic [31:0] previous;
     logic [31:0] saved [0:15];
-    logic [4:0] saved_enable;
+    logic [5:0] saved_enable;
     int done_cycle;
     int frame_end;
     int sof_cycle;
@@ -1808,7 +1836,7 @@ module dbf_tb;
       expect_read(12'(a), 32'hFFFF_FFFF, 32'hA5C3_5A3C & reg_mask(12'(a)), "pattern written");
     end
     axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE all ones");
+    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE all ones");
 
     // Read-only status ignores writes
     foreach (status_regs[i]) begin
@@ -1832,10 +1860,14 @@ module dbf_tb;
     expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE upper strobes only");
     axi_write_full(A_IRQ_ENABLE, 32'h0000_0015, 4'b0001, 1'b0, done_cycle);
     expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h15, "IRQ_ENABLE low strobe");
+    axi_write_full(A_IRQ_ENABLE, 32'hFFFF_FFEA, 4'b0001, 1'b0, done_cycle);
+    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2A, "IRQ_ENABLE low strobe, bits above 5 written");
+    axi_write_full(A_IRQ_ENABLE, 32'h0000_3F00, 4'b0010, 1'b0, done_cycle);
+    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2A, "IRQ_ENABLE second strobe only");
 
     // Write and read of one register together
     for (int lead = -2; lead <= 2; lead++) begin
-      write_read_collision(A_IRQ_ENABLE, 32'h0000_000A ^ 32'(lead & 5'h1F), lead);
+      write_read_collision(A_IRQ_ENABLE, 32'h0000_002A ^ 32'(lead & 6'h3F), lead);
       write_read_collision(A_SEARCH_RANGE, 32'h0080_0040 + 32'(lead + 2), lead);
       write_read_collision(A_DETECT, 32'h0123_0045 + 32'(lead + 2) * 32'h0001_0001, lead);
     end
@@ -1845,7 +1877,7 @@ module dbf_tb;
     for (int i = 1; i <= 13; i++)
       if (12'(4 * i) != A_UPDATE)
         axi_write(12'(4 * i), saved[i]);
-    axi_write(A_IRQ_ENABLE, {27'd0, saved_enable});
+    axi_write(A_IRQ_ENABLE, {26'd0, saved_enable});
     axi_release();
 
     // UPDATE rule on bypass frames of 16x8, search off
@@ -1858,7 +1890,8 @@ module dbf_tb;
     axi_write(A_UPDATE, 32'h1);
     expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h1, "UPDATE pending");
     axi_write(A_GEOM_STATUS, 32'hF);
-    axi_write(A_IRQ_STATUS, 32'h1F);
+    axi_write(A_IRQ_STATUS, 32'h3F);
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE cleared");
     axi_release();
     bench_frame(16, 8, -1, -1, 0);
     run_bench_frame();
@@ -1866,16 +1899,18 @@ module dbf_tb;
     axi_acquire();
     expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the load");
     expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "GEOM_STATUS of a clean frame");
-    expect_read(A_IRQ_STATUS, 32'h0000_0001, 32'h1, "FRAME_DONE");
+    expect_read(A_IRQ_STATUS, 32'h0000_0021, 32'h21, "FRAME_DONE and UPDATE_DONE");
 
     // A shadow write without UPDATE must not reach the next frame
     axi_write(A_FRAME_SIZE, 32'h000A_0014);
+    axi_write(A_IRQ_STATUS, UPDATE_DONE);
     axi_release();
     bench_frame(16, 8, -1, -1, 3);
     run_bench_frame();
     idle_cycles(40);
     axi_acquire();
     expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "old geometry kept without UPDATE");
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE without a load");
 
     // A shadow write cancels a pending UPDATE
     axi_write(A_UPDATE, 32'h1);
@@ -1887,6 +1922,7 @@ module dbf_tb;
     idle_cycles(40);
     axi_acquire();
     expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "old geometry kept after a cancelled UPDATE");
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE after a cancelled load");
     axi_write(A_UPDATE, 32'h1);
     axi_release();
     bench_frame(20, 10, -1, -1, 2);
@@ -1894,6 +1930,7 @@ module dbf_tb;
     idle_cycles(40);
     axi_acquire();
     expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, "new geometry 20x10 after UPDATE");
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after the load of 20x10");
 
     // Geometry errors and their W1C bits
     axi_write(A_IRQ_ENABLE, 32'h10);
@@ -1919,7 +1956,7 @@ module dbf_tb;
     expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h2, "LONG_LINE");
     expect_read(A_IRQ_STATUS, 32'h0000_0011, 32'h11, "GEOM_ERROR and FRAME_DONE");
     axi_write(A_GEOM_STATUS, 32'hF);
-    axi_write(A_IRQ_STATUS, 32'h1F);
+    axi_write(A_IRQ_STATUS, 32'h3F);
     expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");
 
     // A short last line followed at once by the next frame, and then by an extra line first
@@ -1993,6 +2030,7 @@ module dbf_tb;
       axi_acquire();
       axi_write(A_FRAME_SIZE, {4'd0, 12'(height), 16'd20});
       axi_write(A_GEOM_STATUS, 32'hF);
+      axi_write(A_IRQ_STATUS, UPDATE_DONE);
       axi_release();
       bench_frame(20, 10, -1, -1, 0);
       stim_mem[1][63:44] = 20'd6;
@@ -2018,6 +2056,8 @@ module dbf_tb;
       idle_cycles(40);
       axi_acquire();
       axi_read(A_GEOM_STATUS, data);
+      expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after an UPDATE near an in_sof");
+      expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after an UPDATE near an in_sof and the next frame");
       axi_release();
       if (data !== 32'h0)
         fail($sformatf("UPDATE written near an in_sof (offset %0d) was lost: GEOM_STATUS %08h on the next frame",
@@ -2030,6 +2070,564 @@ module dbf_tb;
     latency_off = 1'b0;
   endtask
 
+  // Load acknowledge tests, on bypass frames of 16x8. A trial presents its in_sof at the drive point
+  // after a chosen axi_clk edge, and the calibration trial finds the edge A at which irq rises with
+  // IRQ_ENABLE[5] alone, so the other trials can place a write, a read or a reset around A. A write
+  // lands at the edge after its last handshake, the edge that raises BVALID. A read returns the
+  // registers as they stand after the edge that takes its address.
+  localparam int SIDE_NONE       = 0;
+  localparam int SIDE_WRITE      = 1;
+  localparam int SIDE_READS      = 2;
+  localparam int SIDE_CORE_RESET = 3;
+  localparam int SIDE_AXI_RESET  = 4;
+  localparam int SIDE_READS_MAX  = 6;
+  localparam int TRIAL_LEAD      = 6;
+  localparam int RESET_HOLD      = 6;
+
+  int          side_request;
+  int          side_edge;
+  int          side_cycle;
+  logic [11:0] side_address;
+  logic [31:0] side_data;
+  logic [3:0]  side_strb;
+  int          side_count;
+  int          side_read_edge  [0:SIDE_READS_MAX-1];
+  logic [31:0] side_read_value [0:SIDE_READS_MAX-1];
+  int          ack_edges [0:1] = '{-1, -1};
+  int          trial_ack;
+  int          trial_ack_cycle;
+
+  task automatic axi_wait_edge(input int target);
+    if (axi_cycle > target)
+      fail($sformatf("acknowledge trial: edge %0d already passed (now %0d)", target, axi_cycle));
+    while (axi_cycle < target)
+      axi_align();
+  endtask
+
+  function automatic void irq_watch_start();
+    irq_rises = 0;
+    irq_falls = 0;
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+  endfunction
+
+  // Side accesses run in a process of their own, as the AXI accesses do
+  task automatic side_access(input int kind);
+    int done_cycle;
+    int ar_cycle;
+    logic [31:0] data;
+    side_count = 0;
+    case (kind)
+      SIDE_WRITE: begin
+        axi_wait_edge(side_edge - 2);
+        axi_write_full(side_address, side_data, side_strb, 1'b1, done_cycle);
+        if (done_cycle != side_edge - 1)
+          fail($sformatf("write of %03h taken at edge %0d, planned for %0d", side_address, done_cycle,
+                         side_edge - 1));
+      end
+      SIDE_READS: begin
+        axi_wait_edge(side_edge - 1);
+        for (int i = 0; i < SIDE_READS_MAX; i++) begin
+          axi_read_full(i % 2 == 0 ? A_UPDATE : A_IRQ_STATUS, 1'b1, data, ar_cycle);
+          side_read_edge[i] = ar_cycle;
+          side_read_value[i] = data;
+        end
+        side_count = SIDE_READS_MAX;
+      end
+      SIDE_CORE_RESET: begin
+        if (cycle >= side_cycle - 1)
+          fail($sformatf("core reset planned for cycle %0d, now %0d", side_cycle, cycle));
+        while (cycle < side_cycle - 1) begin
+          @(posedge core_clk);
+          #(drive_ns);
+        end
+        core_rst_n = 1'b0;
+        core_in_reset = 1'b1;
+        core_resets = core_resets + 1;
+        core_reset_bookkeeping();
+
+        // The register file keeps answering
+        axi_read_full(A_UPDATE, 1'b0, side_read_value[0], ar_cycle);
+        axi_read_full(A_IRQ_STATUS, 1'b0, side_read_value[1], ar_cycle);
+        side_count = 2;
+        @(posedge core_clk);
+        #(drive_ns);
+        core_rst_n = 1'b1;
+        core_in_reset = 1'b0;
+        core_release_cycle = cycle;
+      end
+      SIDE_AXI_RESET: begin
+        axi_wait_edge(side_edge - 1);
+        s_axi_aresetn = 1'b0;
+        axi_idle_inputs();
+        s_axi_bready = 1'b0;
+        s_axi_rready = 1'b0;
+
+        // An in_sof taken in the reset loads the defaults
+        shadow_axi_reset();
+        repeat (RESET_HOLD)
+          axi_align();
+        s_axi_aresetn = 1'b1;
+        axi_release_cycle = cycle;
+        shadow_axi_reset();
+        axi_reset_sof = sof_count;
+        axi_read_full(A_IRQ_STATUS, 1'b1, side_read_value[0], ar_cycle);
+        axi_read_full(A_IRQ_ENABLE, 1'b0, side_read_value[1], ar_cycle);
+        axi_read_full(A_UPDATE, 1'b0, side_read_value[2], ar_cycle);
+        side_count = 3;
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  initial begin
+    side_request = 0;
+    forever begin
+      wait (side_request != 0);
+      side_access(side_request);
+      side_request = 0;
+    end
+  end
+
+  // A write that lands at once, and the change of irq that it must make there (1 rise, -1 fall, 0 none)
+  task automatic landed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
+                              input int change, input string what);
+    axi_align();
+    irq_watch_start();
+    side_edge = axi_cycle + 3;
+    side_address = address;
+    side_data = data;
+    side_strb = strb;
+    side_request = SIDE_WRITE;
+    wait (side_request == 0);
+    repeat (2)
+      axi_align();
+    if (change > 0 && (irq_rises != 1 || irq_falls != 0 || irq_rise_edge != side_edge))
+      fail($sformatf("%0s: irq rose %0d times, last at edge %0d, fell %0d times; expected a rise at %0d", what,
+                     irq_rises, irq_rise_edge, irq_falls, side_edge));
+    if (change < 0 && (irq_falls != 1 || irq_rises != 0 || irq_fall_edge != side_edge))
+      fail($sformatf("%0s: irq fell %0d times, last at edge %0d, rose %0d times; expected a fall at %0d", what,
+                     irq_falls, irq_fall_edge, irq_rises, side_edge));
+    if (change == 0 && (irq_rises != 0 || irq_falls != 0))
+      fail($sformatf("%0s: irq rose %0d and fell %0d times, expected no change", what, irq_rises, irq_falls));
+  endtask
+
+  // One trial: the stimulus that the caller built, with its in_sof after edge A - ack_edges, one core
+  // cycle later for parity 1, and a side access at A + offset (core cycles for a core reset). With no
+  // calibration for the parity yet, the trial calibrates it and has no side access.
+  task automatic ack_trial(input int kind, input int offset, input int parity);
+    int sof_edge;
+    bit cut;
+    axi_align();
+    sof_edge = axi_cycle + TRIAL_LEAD;
+    trial_ack = sof_edge + ack_edges[parity];
+    trial_ack_cycle = edge_cycle[axi_cycle % EDGE_LOG] + 2 * (TRIAL_LEAD + ack_edges[parity]);
+    side_edge = trial_ack + offset;
+    side_cycle = trial_ack_cycle + offset;
+    irq_watch_start();
+    if (ack_edges[parity] >= 0)
+      side_request = kind;
+    axi_wait_edge(sof_edge);
+    if (parity) begin
+      @(posedge core_clk);
+      #(drive_ns);
+    end
+    exp_index = 1;
+    send_stimulus(0, 1'b0, 1'b0, cut);
+    if (compare_mode == COMPARE_COUNT)
+      idle_cycles(200);
+    else
+      wait_outputs();
+    idle_cycles(40);
+    wait (side_request == 0);
+    if (ack_edges[parity] < 0) begin
+      if (irq_rises != 1 || irq_rise_edge <= sof_edge)
+        fail($sformatf("calibration: irq rose %0d times, last at edge %0d, in_sof after edge %0d", irq_rises,
+                       irq_rise_edge, sof_edge));
+      ack_edges[parity] = irq_rise_edge - sof_edge;
+      trial_ack = irq_rise_edge;
+      if (edge_cycle[trial_ack % EDGE_LOG] != trial_ack_cycle + 2 * (ack_edges[parity] + 1))
+        fail($sformatf("calibration: acknowledge edge at core cycle %0d, the bench counted %0d",
+                       edge_cycle[trial_ack % EDGE_LOG], trial_ack_cycle + 2 * (ack_edges[parity] + 1)));
+      trial_ack_cycle = edge_cycle[trial_ack % EDGE_LOG];
+      $display("dbf_tb: load acknowledge seen %0d axi_clk edges after the in_sof edge, parity %0d",
+               ack_edges[parity], parity);
+    end
+  endtask
+
+  // A pending load of the same settings, UPDATE_DONE and GEOM_STATUS cleared
+  task automatic arm_load();
+    axi_write(A_IRQ_STATUS, 32'h3F);
+    axi_write(A_GEOM_STATUS, 32'hF);
+    axi_write(A_UPDATE, 32'h1);
+  endtask
+
+  function automatic void expect_ack(input bit seen, input string what);
+    if (seen && (irq_rises != 1 || irq_rise_edge != trial_ack))
+      fail($sformatf("%0s: irq rose %0d times, last at edge %0d, expected once at the acknowledge edge %0d",
+                     what, irq_rises, irq_rise_edge, trial_ack));
+    if (!seen && irq_rises != 0)
+      fail($sformatf("%0s: irq rose at edge %0d, expected no rise (acknowledge edge %0d)", what, irq_rise_edge,
+                     trial_ack));
+  endfunction
+
+  task automatic update_done_tests();
+    logic [31:0] data;
+    bit expected;
+    bit loaded;
+    int hits [0:3];
+    int pairs;
+    int new_pairs;
+    int outcomes [0:1];
+    int offset;
+    int shadow_offsets [0:4] = '{-2, -1, 1, 0, 2};
+
+    $display("dbf_tb: UPDATE_DONE tests");
+    axi_acquire();
+    axi_write(A_CTRL, 32'h7);
+    axi_write(A_FRAME_SIZE, 32'h0008_0010);
+    axi_write(A_IRQ_ENABLE, 32'h1F);
+    arm_load();
+    bench_frame(16, 8, -1, -1, 0);
+    run_bench_frame();
+    idle_cycles(40);
+    expect_read(A_IRQ_STATUS, 32'h3F, 32'h21, "FRAME_DONE and UPDATE_DONE after a load");
+
+    // irq from bit 5 alone, and W1C of bit 5 by its own bit and strobe
+    landed_write(A_IRQ_STATUS, 32'h1F, 4'hF, -1, "W1C of bits 4:0 with UPDATE_DONE set and not enabled");
+    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, UPDATE_DONE, "UPDATE_DONE alone");
+    landed_write(A_IRQ_ENABLE, UPDATE_DONE, 4'hF, 1, "IRQ_ENABLE[5] written with UPDATE_DONE set");
+    landed_write(A_IRQ_STATUS, 32'h1F, 4'hF, 0, "W1C of bits 4:0 with UPDATE_DONE enabled");
+    landed_write(A_IRQ_STATUS, UPDATE_DONE, 4'b1110, 0, "W1C of UPDATE_DONE without the low strobe");
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE after a W1C without the low strobe");
+    landed_write(A_IRQ_STATUS, UPDATE_DONE, 4'b0001, -1, "W1C of UPDATE_DONE");
+    expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the W1C of UPDATE_DONE");
+
+    // Where the acknowledge lands
+    arm_load();
+    bench_frame(16, 8, -1, -1, 0);
+    ack_trial(SIDE_NONE, 0, 0);
+
+    // The pending flag clears and UPDATE_DONE is set at the acknowledge edge, with irq
+    for (int i = 0; i < 4; i++)
+      hits[i] = 0;
+    for (int start = -4; start <= 1; start++) begin
+      arm_load();
+      bench_frame(16, 8, -1, -1, 0);
+      ack_trial(SIDE_READS, start, 0);
+      expect_ack(1'b1, "reads around the acknowledge");
+      for (int i = 0; i < side_count; i++) begin
+        expected = side_read_edge[i] >= trial_ack;
+        data = side_read_value[i];
+        if (side_read_edge[i] == trial_ack - 1 || side_read_edge[i] == trial_ack)
+          hits[2 * (i % 2) + int'(expected)]++;
+        if (i % 2 == 0 && data !== {31'd0, !expected})
+          fail($sformatf("UPDATE read at edge %0d reads %08h, acknowledge at edge %0d", side_read_edge[i], data,
+                         trial_ack));
+        if (i % 2 == 1 && (data[5] !== expected || irq_after_edge[side_read_edge[i] % EDGE_LOG] !== expected))
+          fail($sformatf("IRQ_STATUS read at edge %0d reads %08h with irq %b after it, acknowledge at edge %0d",
+                         side_read_edge[i], data, irq_after_edge[side_read_edge[i] % EDGE_LOG], trial_ack));
+      end
+    end
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0 || hits[3] == 0)
+      fail($sformatf("reads around the acknowledge missed an edge: UPDATE %0d %0d, IRQ_STATUS %0d %0d", hits[0],
+                     hits[1], hits[2], hits[3]));
+
+    // W1C of UPDATE_DONE before, at and after the acknowledge: a set wins in the same cycle
+    side_address = A_IRQ_STATUS;
+    side_data = UPDATE_DONE;
+    side_strb = 4'hF;
+    for (int offset = -1; offset <= 1; offset++) begin
+      arm_load();
+      bench_frame(16, 8, -1, -1, 0);
+      ack_trial(SIDE_WRITE, offset, 0);
+      expect_ack(1'b1, $sformatf("W1C of UPDATE_DONE at acknowledge %0d", offset));
+      if (offset > 0 && (irq_falls != 1 || irq_fall_edge != trial_ack + offset))
+        fail($sformatf("W1C of UPDATE_DONE at acknowledge %0d: irq fell %0d times, last at edge %0d", offset,
+                       irq_falls, irq_fall_edge));
+      if (offset <= 0 && irq_falls != 0)
+        fail($sformatf("W1C of UPDATE_DONE at acknowledge %0d: irq fell at edge %0d", offset, irq_fall_edge));
+      expect_read(A_IRQ_STATUS, UPDATE_DONE, offset > 0 ? 32'h0 : UPDATE_DONE,
+                  $sformatf("W1C of UPDATE_DONE at acknowledge %0d", offset));
+    end
+
+    // IRQ_ENABLE[5] set or cleared at and after the acknowledge: irq follows the new value at that edge
+    side_address = A_IRQ_ENABLE;
+    side_strb = 4'hF;
+    for (int trial = 0; trial < 4; trial++) begin
+      axi_write(A_IRQ_ENABLE, trial < 2 ? 32'h0 : UPDATE_DONE);
+      arm_load();
+      side_data = trial < 2 ? UPDATE_DONE : 32'h0;
+      bench_frame(16, 8, -1, -1, 0);
+      ack_trial(SIDE_WRITE, trial % 2, 0);
+      if (trial < 2 && (irq_rises != 1 || irq_rise_edge != trial_ack + trial % 2 || irq_falls != 0))
+        fail($sformatf("IRQ_ENABLE[5] set at acknowledge +%0d: irq rose %0d times, last at edge %0d, fell %0d times",
+                       trial % 2, irq_rises, irq_rise_edge, irq_falls));
+      if (trial == 2 && (irq_rises != 0 || irq_falls != 0))
+        fail($sformatf("IRQ_ENABLE[5] cleared at the acknowledge: irq rose %0d and fell %0d times", irq_rises,
+                       irq_falls));
+      if (trial == 3 && (irq_rises != 1 || irq_rise_edge != trial_ack || irq_falls != 1 ||
+                         irq_fall_edge != trial_ack + 1))
+        fail($sformatf("IRQ_ENABLE[5] cleared after the acknowledge: irq rose at %0d, fell at %0d (%0d, %0d times)",
+                       irq_rise_edge, irq_fall_edge, irq_rises, irq_falls));
+      expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE with IRQ_ENABLE written at the acknowledge");
+      expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, side_data, "IRQ_ENABLE written at the acknowledge");
+    end
+    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+
+    // A shadowed write before, after and at the load, then a frame with no write. The trial frame has
+    // the pending geometry, 20x8 or 16x8, whichever the core does not run, and the write asks for 24x8.
+    // The core takes either the pending values, with UPDATE_DONE, or keeps its own, without.
+    latency_off = 1'b1;
+    pairs = 8;
+    outcomes = '{0, 0};
+    side_address = A_FRAME_SIZE;
+    side_data = 32'h0008_0018;
+    foreach (shadow_offsets[step]) begin
+      offset = shadow_offsets[step];
+      new_pairs = (offset == 2) ? pairs : 18 - pairs;
+      if (offset < 2) begin
+        axi_write(A_FRAME_SIZE, {16'h0008, 16'(2 * new_pairs)});
+        arm_load();
+      end else begin
+        axi_write(A_IRQ_STATUS, 32'h3F);
+        axi_write(A_GEOM_STATUS, 32'hF);
+      end
+      bench_frame(2 * new_pairs, 8, -1, -1, 0);
+      compare_mode = COMPARE_COUNT;
+      outputs_counted = 0;
+      ack_trial(offset < 2 ? SIDE_WRITE : SIDE_NONE, offset, 0);
+      compare_mode = COMPARE_EXACT;
+      axi_read(A_GEOM_STATUS, data);
+      loaded = outputs_counted == 8 * new_pairs && data == 32'h0;
+      if (!loaded && !(outputs_counted == 8 * pairs && data != 32'h0))
+        fail($sformatf("shadowed write at load %0d: %0d output pairs, GEOM_STATUS %08h, expected %0d or %0d",
+                       offset, outputs_counted, data, 8 * new_pairs, 8 * pairs));
+
+      // The last trial is the frame after the write at the load, which must keep the set incomplete
+      if (offset == 2) begin
+        if (!loaded)
+          fail("the frame after a shadowed write at the load lost the settings that the load took");
+        expect_ack(1'b0, "frame after a shadowed write at the load");
+        expect_read(A_IRQ_STATUS, UPDATE_DONE, 32'h0, "UPDATE_DONE on the frame after a shadowed write at the load");
+        continue;
+      end
+      if (offset >= 0 && !loaded)
+        fail($sformatf("shadowed write at load %0d cancelled the load", offset));
+      if (offset <= -2 && loaded)
+        fail($sformatf("shadowed write at load %0d did not cancel the load", offset));
+      outcomes[int'(loaded)]++;
+      expect_ack(loaded, $sformatf("shadowed write at load %0d", offset));
+      expect_read(A_IRQ_STATUS, UPDATE_DONE, loaded ? UPDATE_DONE : 32'h0,
+                  $sformatf("UPDATE_DONE, shadowed write at load %0d", offset));
+      expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, $sformatf("UPDATE, shadowed write at load %0d", offset));
+      expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, side_data, $sformatf("FRAME_SIZE, shadowed write at load %0d",
+                                                                     offset));
+      if (loaded)
+        pairs = new_pairs;
+    end
+    $display("dbf_tb: shadowed write around the load: %0d cancelled, %0d loaded", outcomes[0], outcomes[1]);
+    latency_off = 1'b0;
+
+    // Back to 16x8
+    axi_write(A_FRAME_SIZE, 32'h0008_0010);
+    arm_load();
+    bench_frame(16, 8, -1, -1, 0);
+    ack_trial(SIDE_NONE, 0, 0);
+    expect_ack(1'b1, "load of 16x8 after the shadowed writes");
+    axi_release();
+  endtask
+
+  // A core reset alone around the acknowledge edge, in both phases of the in_sof against axi_clk, so
+  // that in one of them a reset falls between the core's load and the edge that would see it. The
+  // reset must come after the core took the in_sof, or the in_sof waits for the reset to end. One
+  // before the acknowledge edge leaves UPDATE_DONE clear and the load pending, one after it finds them
+  // set and cleared, and the reload after the reset sets UPDATE_DONE.
+  //
+  // A reset at the acknowledge edge itself may go either way. The register file's clock is a flop
+  // output, so in simulation its flops take the core's values of after the same edge, and they see
+  // the acknowledge that the reset has just cleared.
+  task automatic core_reset_update_tests();
+    int outcomes [0:1];
+    int first;
+    bit seen;
+
+    $display("dbf_tb: UPDATE_DONE around core resets");
+    axi_acquire();
+    wait_quiet();
+    axi_write(A_CTRL, 32'h7);
+    axi_write(A_FRAME_SIZE, 32'h0008_0010);
+    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+    for (int parity = 0; parity < 2; parity++) begin
+      arm_load();
+      bench_frame(16, 8, -1, -1, 0);
+      ack_trial(SIDE_NONE, 0, parity);
+    end
+    outcomes = '{0, 0};
+    for (int parity = 0; parity < 2; parity++) begin
+      first = 2 + parity - 2 * ack_edges[parity];
+      for (int offset = (first > -1 ? first : -1); offset <= 1; offset++) begin
+        arm_load();
+        bench_frame(16, 8, -1, -1, 0);
+        stim_count = 3;
+        exp_count = 0;
+        ack_trial(SIDE_CORE_RESET, offset, parity);
+        seen = irq_rises != 0;
+        if (offset != 0)
+          expect_ack(offset > 0, $sformatf("core reset at acknowledge %0d, parity %0d", offset, parity));
+        else
+          expect_ack(seen, $sformatf("core reset at the acknowledge edge, parity %0d", parity));
+        if (side_read_value[0] !== {31'd0, !seen} || side_read_value[1][5] !== seen)
+          fail($sformatf("core reset at acknowledge %0d, parity %0d: irq rise %b, in reset UPDATE %08h IRQ_STATUS %08h",
+                         offset, parity, seen, side_read_value[0], side_read_value[1]));
+        outcomes[int'(seen)]++;
+
+        // The reload after the reset
+        axi_write(A_IRQ_STATUS, 32'h3F);
+        bench_frame(16, 8, -1, -1, 0);
+        ack_trial(SIDE_NONE, 0, 0);
+        expect_ack(1'b1, $sformatf("reload after a core reset at acknowledge %0d", offset));
+        expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE of the reload after a core reset");
+        expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the reload");
+      end
+    end
+    $display("dbf_tb: core resets around the acknowledge: %0d before it was seen, %0d after", outcomes[0],
+             outcomes[1]);
+    axi_release();
+  endtask
+
+  // A frame whose in_sof the core takes while an AXI reset is held, or just after, with CTRL = 0 and
+  // 16x8 loaded before. The reset covers edges A + offset to A + offset + RESET_HOLD - 1. The core
+  // must load the defaults, so the frame is 3840 wide and deringed, and its acknowledge sets UPDATE_DONE
+  // only if the first edge after the reset sees it. A core reset ends the frame.
+  localparam logic [39:0] FLAT_PAIR = 40'h80_2008_0200;
+
+  task automatic axi_reset_load_trial(input int offset, input int parity, input bit seen, input bit full_row);
+    string what;
+    bit ok;
+    logic [39:0] data;
+
+    what = $sformatf("in_sof in an AXI reset from acknowledge %0d, parity %0d", offset, parity);
+    axi_acquire();
+    axi_write(A_CTRL, 32'h0);
+    axi_write(A_FRAME_SIZE, 32'h0008_0010);
+    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+    arm_load();
+    bench_frame(16, 8, -1, -1, 0);
+    ack_trial(SIDE_NONE, 0, parity);
+    expect_ack(1'b1, {what, ": load of CTRL 0 and 16x8 before it"});
+
+    // A flat picture with luma 520 at pixel 4 of the first row, which only deringing moves
+    bench_frame(16, 8, -1, -1, 0);
+    stim_count = 3;
+    exp_count = 0;
+    for (int i = 1; i <= 3; i++)
+      stim_mem[i][39:0] = FLAT_PAIR | (i == 3 ? 40'h8 : 40'h0);
+    ack_trial(SIDE_AXI_RESET, offset, parity);
+    if (trial_ack < side_edge || trial_ack > side_edge + RESET_HOLD || (trial_ack == side_edge + RESET_HOLD) != seen)
+      fail($sformatf("%0s: acknowledge at edge %0d, reset from edge %0d to %0d", what, trial_ack, side_edge,
+                     side_edge + RESET_HOLD - 1));
+    if (side_read_value[0] !== (seen ? UPDATE_DONE : 32'h0) || side_read_value[1] !== 32'h0 ||
+        side_read_value[2] !== {31'd0, !seen})
+      fail($sformatf("%0s: IRQ_STATUS %08h IRQ_ENABLE %08h UPDATE %08h after the reset, acknowledge at edge %0d %0s",
+                     what, side_read_value[0], side_read_value[1], side_read_value[2], trial_ack,
+                     seen ? "after it" : "in it"));
+    if (seen)
+      update_pending = 1'b0;
+
+    // The rest of the first row at the default width, so neither SHORT_LINE nor LONG_LINE is set
+    if (full_row) begin
+      build_pairs = 1920;
+      for (int x = 3; x < build_pairs; x++) begin
+        send_pair(1'b0, x == build_pairs - 1, FLAT_PAIR, ok);
+        if (!ok)
+          break;
+      end
+      idle_cycles(40);
+      expect_read(A_GEOM_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": a row of 3840 pixels"});
+      expect_read(A_IRQ_STATUS, 32'hFFFF_FFFF, seen ? UPDATE_DONE : 32'h0, {what, ": IRQ_STATUS after the row"});
+
+      // A second row and the start of a third bring out the first pairs
+      compare_mode = COMPARE_COUNT;
+      outputs_counted = 0;
+      for (int x = 0; x < build_pairs + 8; x++) begin
+        send_pair(1'b0, x == build_pairs - 1, FLAT_PAIR, ok);
+        if (!ok)
+          break;
+      end
+      idle_cycles(40);
+      compare_mode = COMPARE_EXACT;
+      data = counted_first[2][39:0];
+      if (outputs_counted < 4 || data[9:0] <= 10'd512 || data[9:0] >= 10'd520)
+        fail($sformatf("%0s: %0d pairs out, pixel 4 of the first row reads %0d for 520 in, not deringed", what,
+                       outputs_counted, data[9:0]));
+    end
+    axi_release();
+    core_reset_pulse(1'b0);
+  endtask
+
+  // An AXI reset alone whose first edge is the acknowledge edge, then one an edge later, both while
+  // the frame streams on. Then the load of the defaults that the reset leaves pending.
+  task automatic axi_reset_update_tests();
+    $display("dbf_tb: UPDATE_DONE around AXI resets");
+    axi_acquire();
+    wait_quiet();
+    for (int offset = -1; offset <= 1; offset++) begin
+      axi_write(A_CTRL, 32'h7);
+      axi_write(A_FRAME_SIZE, 32'h0008_0010);
+      axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+      arm_load();
+      bench_frame(16, 8, -1, -1, 0);
+
+      // The first trial only finds the acknowledge edge
+      ack_trial(offset < 0 ? SIDE_NONE : SIDE_AXI_RESET, offset, 0);
+      if (offset < 0)
+        continue;
+      if (offset == 0 && (irq_rises != 0 || irq_falls != 0))
+        fail($sformatf("AXI reset from the acknowledge edge: irq rose at edge %0d, %0d times", irq_rise_edge,
+                       irq_rises));
+      if (offset == 1 && (irq_rises != 1 || irq_rise_edge != trial_ack || irq_falls != 1 ||
+                          irq_fall_edge != trial_ack + 1))
+        fail($sformatf("AXI reset after the acknowledge at %0d: irq rose at edge %0d and fell at %0d (%0d, %0d times)",
+                       trial_ack, irq_rise_edge, irq_fall_edge, irq_rises, irq_falls));
+      if (side_read_value[0] !== 32'h0 || side_read_value[1] !== 32'h0 || side_read_value[2] !== 32'h1)
+        fail($sformatf("AXI reset at acknowledge %0d: IRQ_STATUS %08h IRQ_ENABLE %08h UPDATE %08h after it", offset,
+                       side_read_value[0], side_read_value[1], side_read_value[2]));
+    end
+
+    // The defaults that the reset left pending load at the next in_sof and set UPDATE_DONE. A core
+    // reset then ends their frame, which is 3840 pixels wide.
+    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+    bench_frame(16, 8, -1, -1, 0);
+    stim_count = 3;
+    exp_count = 0;
+    ack_trial(SIDE_NONE, 0, 0);
+    expect_ack(1'b1, "load of the defaults after an AXI reset");
+    expect_read(A_IRQ_STATUS, UPDATE_DONE, UPDATE_DONE, "UPDATE_DONE of the defaults after an AXI reset");
+    expect_read(A_UPDATE, 32'hFFFF_FFFF, 32'h0, "UPDATE after the defaults were loaded");
+    expect_read(A_FRAME_SIZE, 32'hFFFF_FFFF, 32'h0870_0F00, "FRAME_SIZE after an AXI reset");
+    axi_release();
+    core_reset_pulse(1'b0);
+
+    // An in_sof inside the reset, in both phases, then in each phase an in_sof in the reset's last
+    // axi_clk cycle, so that the core loads in its last core cycle or in the one before
+    axi_reset_load_trial(-3, 0, 1'b0, 1'b1);
+    axi_reset_load_trial(-3, 1, 1'b0, 1'b0);
+    axi_reset_load_trial(2 - RESET_HOLD - ack_edges[0], 0, 1'b0, 1'b0);
+    axi_reset_load_trial(2 - RESET_HOLD - ack_edges[1], 1, 1'b1, 1'b1);
+
+    axi_acquire();
+    axi_write(A_IRQ_ENABLE, UPDATE_DONE);
+    axi_write(A_CTRL, 32'h7);
+    axi_write(A_FRAME_SIZE, 32'h0008_0010);
+    arm_load();
+    bench_frame(16, 8, -1, -1, 0);
+    ack_trial(SIDE_NONE, 0, 0);
+    expect_ack(1'b1, "load of 16x8 after the core reset");
+    axi_release();
+  endtask
+
   // Pictures of the lock and search tests, sent as bypass frames. A flat picture gives a weak search, a
   // checkerboard of 8-pixel blocks a strong one, and the same checkerboard moved by 4 pixels a strong one
   // elsewhere. A vertical edge at column 14 puts its bin into bucket 112 at every pitch above 112. Shapes
@@ -2381,7 +2979,7 @@ module dbf_tb;
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name;
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/eco/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2466,8 +3064,14 @@ module dbf_tb;
     else
       run_case();
 
-    if (test_name == "registers" && errors == 0)
+    if (test_name == "registers" && errors == 0) begin
       register_tests();
+      update_done_tests();
+    end
+    if (test_name == "core_reset" && errors == 0)
+      core_reset_update_tests();
+    if (test_name == "axi_reset" && errors == 0)
+      axi_reset_update_tests();
 
     // Let any search of the last frame finish before the closing checks
     wait (!axi_reset_busy);
