diff --git a/rtl/dbf_regs.sv b/rtl/dbf_regs.sv
index 4f797e4..9ac7579 100644
--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -59,7 +59,7 @@ module dbf_regs
   localparam logic [9:0] WORD_GEOM_STATUS   = 10'h016;
   localparam logic [9:0] WORD_SEARCH_CYCLES = 10'h017;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4602;
 
   logic        write_valid;
   logic [9:0]  write_word;
@@ -75,12 +75,12 @@ module dbf_regs
   logic [31:0] merged;
   logic        shadow_write;
   logic        update_write;
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_status_next;
-  logic [4:0]  irq_set;
-  logic [4:0]  irq_clear;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_enable_next;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_status_next;
+  logic [5:0]  irq_set;
+  logic [5:0]  irq_clear;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_enable_next;
   logic [3:0]  geom_status;
   logic [3:0]  geom_status_next;
   logic [3:0]  geom_set;
@@ -256,7 +256,8 @@ module dbf_regs
   assign reg_settings = settings;
 
   // interrupt and geometry status, a set wins over a clear in the same cycle
-  assign irq_set = {events_held.short_line || events_held.long_line || events_held.early_sof ||
+  assign irq_set = {load_done_held,
+                    events_held.short_line || events_held.long_line || events_held.early_sof ||
                       events_held.extra_lines,
                     events_held.lock_change,
                     events_held.search_abort,
@@ -265,12 +266,12 @@ module dbf_regs
   assign geom_set = {events_held.extra_lines, events_held.early_sof, events_held.long_line,
                      events_held.short_line};
 
-  assign irq_clear  = (write_valid && write_word == WORD_IRQ_STATUS) ? write_data[4:0] & {5{write_strb[0]}} : '0;
+  assign irq_clear  = (write_valid && write_word == WORD_IRQ_STATUS) ? write_data[5:0] & {6{write_strb[0]}} : '0;
   assign geom_clear = (write_valid && write_word == WORD_GEOM_STATUS) ? write_data[3:0] & {4{write_strb[0]}} : '0;
 
   assign irq_status_next  = (irq_status & ~irq_clear) | irq_set;
   assign geom_status_next = (geom_status & ~geom_clear) | geom_set;
-  assign irq_enable_next  = (write_valid && write_word == WORD_IRQ_ENABLE && write_strb[0]) ? write_data[4:0]
+  assign irq_enable_next  = (write_valid && write_word == WORD_IRQ_ENABLE && write_strb[0]) ? write_data[5:0]
                                                                                           : irq_enable;
 
   // irq follows the registers in the same cycle
@@ -308,8 +309,8 @@ module dbf_regs
       WORD_COL_GRID:      read_data = col_grid_word;
       WORD_ROW_GRID:      read_data = row_grid_word;
       WORD_MEASURED_SIZE: read_data = measured_size_word;
-      WORD_IRQ_STATUS:    read_data = {27'd0, irq_status};
-      WORD_IRQ_ENABLE:    read_data = {27'd0, irq_enable};
+      WORD_IRQ_STATUS:    read_data = {26'd0, irq_status};
+      WORD_IRQ_ENABLE:    read_data = {26'd0, irq_enable};
       WORD_GEOM_STATUS:   read_data = {28'd0, geom_status};
       WORD_SEARCH_CYCLES: read_data = {12'd0, status.search_cycles};
       default:            read_data = '0;
