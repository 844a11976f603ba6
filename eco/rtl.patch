--- a/rtl/ifu_config_regs.sv
+++ b/rtl/ifu_config_regs.sv
@@ -21,7 +21,7 @@
   input  logic accepted_cached,
 
   output logic [THREADS-1:0] cfg_enable,
-  output logic cfg_cache_enable,
+  output logic [THREADS-1:0] thread_cache_enable,
   output logic cfg_invalidate,
   output logic [THREADS-1:0][31:2] cfg_start_pc,
   output logic [5:0] fetch_lead
@@ -52,6 +52,11 @@
   logic [31:0] hits;
   logic [31:0] read_value;
   logic [5:0] lead_value;
+  logic control_write;
+  logic cfg_cache_enable;
+  logic cache_enable_next;
+  logic [THREADS-1:0] cache_disable;
+  logic [THREADS-1:0] cache_disable_next;
 
   // bring the fabric side in
   ifu_sync u_fabric_alive_sync (
@@ -102,20 +107,32 @@
     end
   end
 
+  // next values of the cache enable, CONTROL[8], and of the cache disables, CONTROL[15:12]
+  assign control_write = write_enable && (access_index == INDEX_CONTROL);
+  assign cache_enable_next = control_write ? access_write_data[8] : cfg_cache_enable;
+  assign cache_disable_next = control_write ? access_write_data[15:12] : cache_disable;
+
   // write the registers
+  // Each thread's cache enable is a register of its own, loaded from the next
+  // values of CONTROL[8] and CONTROL[12+n], so that it changes at the same edge
+  // as they do and can stand beside that thread's partition pin.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_enable <= '0;
       cfg_cache_enable <= 1'b0;
+      cache_disable <= '0;
+      thread_cache_enable <= '0;
       cfg_invalidate <= 1'b0;
       cfg_start_pc <= '0;
       fetch_lead <= 6'd8;
     end else begin
       cfg_invalidate <= write_enable & (access_index == INDEX_INVALIDATE) & access_write_data[0];
-      if (write_enable && (access_index == INDEX_CONTROL)) begin
+      if (control_write) begin
         cfg_enable <= access_write_data[THREADS-1:0];
-        cfg_cache_enable <= access_write_data[8];
       end
+      cfg_cache_enable <= cache_enable_next;
+      cache_disable <= cache_disable_next;
+      thread_cache_enable <= {THREADS{cache_enable_next}} & ~cache_disable_next;
       if (write_enable && (access_index == INDEX_FETCH_LEAD)) begin
         fetch_lead <= lead_value;
       end
@@ -167,7 +184,7 @@
   always_comb begin
     case (access_index)
       INDEX_ID: read_value = ID_VALUE;
-      INDEX_CONTROL: read_value = {23'd0, cfg_cache_enable, 4'd0, cfg_enable};
+      INDEX_CONTROL: read_value = {16'd0, cache_disable, 3'd0, cfg_cache_enable, 4'd0, cfg_enable};
       INDEX_INVALIDATE: read_value = {31'd0, init_busy != '0};
       INDEX_FETCH_LEAD: read_value = {26'd0, fetch_lead};
       INDEX_START_PC0: read_value = {cfg_start_pc[0], 2'b00};
--- a/rtl/ifu_top.sv
+++ b/rtl/ifu_top.sv
@@ -56,7 +56,7 @@
 
   logic [THREADS-1:0] cfg_enable;
   logic [THREADS-1:0][31:2] cfg_start_pc;
-  logic cfg_cache_enable;
+  logic [THREADS-1:0] thread_cache_enable;
   logic cfg_invalidate;
   logic [5:0] fetch_lead;
 
@@ -218,7 +218,7 @@
     .accepted(accepted),
     .accepted_cached(accepted_cached),
     .cfg_enable(cfg_enable),
-    .cfg_cache_enable(cfg_cache_enable),
+    .thread_cache_enable(thread_cache_enable),
     .cfg_invalidate(cfg_invalidate),
     .cfg_start_pc(cfg_start_pc),
     .fetch_lead(fetch_lead)
@@ -258,7 +258,7 @@
     .scan_out(scan_out[5:0]),
     .cfg_enable(cfg_enable[0]),
     .cfg_start_pc(cfg_start_pc[0]),
-    .cfg_cache_enable(cfg_cache_enable),
+    .cfg_cache_enable(thread_cache_enable[0]),
     .cfg_invalidate(cfg_invalidate),
     .fr_valid(fr_valid[0]),
     .fr_pc(fr_pc[0]),
@@ -287,7 +287,7 @@
     .scan_out(scan_out[11:6]),
     .cfg_enable(cfg_enable[1]),
     .cfg_start_pc(cfg_start_pc[1]),
-    .cfg_cache_enable(cfg_cache_enable),
+    .cfg_cache_enable(thread_cache_enable[1]),
     .cfg_invalidate(cfg_invalidate),
     .fr_valid(fr_valid[1]),
     .fr_pc(fr_pc[1]),
@@ -316,7 +316,7 @@
     .scan_out(scan_out[17:12]),
     .cfg_enable(cfg_enable[2]),
     .cfg_start_pc(cfg_start_pc[2]),
-    .cfg_cache_enable(cfg_cache_enable),
+    .cfg_cache_enable(thread_cache_enable[2]),
     .cfg_invalidate(cfg_invalidate),
     .fr_valid(fr_valid[2]),
     .fr_pc(fr_pc[2]),
@@ -345,7 +345,7 @@
     .scan_out(scan_out[23:18]),
     .cfg_enable(cfg_enable[3]),
     .cfg_start_pc(cfg_start_pc[3]),
-    .cfg_cache_enable(cfg_cache_enable),
+    .cfg_cache_enable(thread_cache_enable[3]),
     .cfg_invalidate(cfg_invalidate),
     .fr_valid(fr_valid[3]),
     .fr_pc(fr_pc[3]),
