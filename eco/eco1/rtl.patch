diff -ru a/core_regs.sv b/core_regs.sv
--- a/core_regs.sv	2026-12-21 09:04:38.138241881 +0000
+++ b/core_regs.sv	2026-12-21 09:04:43.032014262 +0000
@@ -64,6 +64,8 @@
   output logic [5:0]   map_clear_start,
   input  logic [5:0]   map_busy,
   input  logic [5:0]   map_clearing,
+  input  logic [5:0]   map_saturated,
+  input  logic [5:0]   map_saturating,
   output logic [5:0]   map_rd_req,
   output logic [6:0]   map_rd_word,
   input  logic [5:0]   map_rd_valid,
@@ -93,7 +95,7 @@
   localparam int REGS        = 25;
 
   localparam logic [31:0] ID_VALUE    = 32'h4D44_4231;
-  localparam logic [9:0]  STATUS_BITS = 10'b11_0000_1111;
+  localparam logic [9:0]  STATUS_BITS = 10'b11_0001_1111;
   localparam logic [5:0]  DLY_RESET   = 6'd32;
   localparam logic [7:0]  POINT_RESET = {3'd4, 5'd16};
 
@@ -199,7 +201,7 @@
   logic [15:0] underflows;
   logic [15:0] drops;
 
-  assign status_set = {dram_done, host_done, 4'b0000, resync_done, wr_drop, rd_underflow};
+  assign status_set = {dram_done, host_done, 3'b000, |map_saturating, resync_done, wr_drop, rd_underflow};
 
   // A flag raised in the cycle of its W1C write stays set, so no event is lost.
   always_ff @(posedge clk) begin
@@ -398,7 +400,7 @@
     if (dec_reg[RC_DWELL]) top_rdata |= {16'b0, rc_dwell};
     if (dec_reg[RC_SWEEPS]) top_rdata |= {dram_sweeps, host_sweeps};
     if (dec_reg[MAP_RUN]) top_rdata |= {26'b0, map_run};
-    if (dec_reg[MAP_STATUS]) top_rdata |= {18'b0, map_clearing, 2'b00, map_busy};
+    if (dec_reg[MAP_STATUS]) top_rdata |= {10'b0, map_saturated, 2'b00, map_clearing, 2'b00, map_busy};
     if (dec_hcnt) top_rdata |= {16'b0, hcnt_value};
   end
 
diff -ru a/map_acc.sv b/map_acc.sv
--- a/map_acc.sv	2026-12-21 09:04:38.138752884 +0000
+++ b/map_acc.sv	2026-12-21 09:04:43.031571282 +0000
@@ -9,6 +9,8 @@
   input  logic        clear_start,
   output logic        busy,
   output logic        clearing,
+  output logic        saturated,
+  output logic        saturating,
   input  logic        rd_req,
   input  logic [6:0]  rd_word,
   output logic        rd_valid,
@@ -161,6 +163,31 @@
     .wr_mask (ram_wr_mask)
   );
 
+  // SATURATION FLAG
+  // The counts are taken at the RAM write port, behind the accumulator, so the flag adds no stage and no compare to
+  // the accumulate loop. A clear writes zeros, which never match.
+  logic [7:0] byte_full;
+  logic       full_write;
+  logic       clear_begin;
+
+  for (genvar b = 0; b < 8; b++) begin : g_full
+    assign byte_full[b] = (&ram_wr_data[8*b +: 8]) && ram_wr_mask[8*b];
+  end
+
+  assign full_write  = ram_wr_en && |byte_full;
+  assign clear_begin = clear_start && !clearing;
+  assign saturating  = full_write && !saturated && !clear_begin;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (clear_begin) begin
+      saturated <= 1'b0;
+    end else if (full_write) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // REGISTER READ
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/mdb_core.sv b/mdb_core.sv
--- a/mdb_core.sv	2026-12-21 09:04:38.138863178 +0000
+++ b/mdb_core.sv	2026-12-21 09:04:43.032530791 +0000
@@ -209,6 +209,8 @@
   logic [5:0]   map_clear_start;
   logic [5:0]   map_busy;
   logic [5:0]   map_clearing;
+  logic [5:0]   map_saturated;
+  logic [5:0]   map_saturating;
   logic [5:0]   map_rd_req;
   logic [6:0]   map_rd_word;
   logic [5:0]   map_rd_valid;
@@ -265,6 +267,8 @@
     .map_clear_start  (map_clear_start),
     .map_busy         (map_busy),
     .map_clearing     (map_clearing),
+    .map_saturated    (map_saturated),
+    .map_saturating   (map_saturating),
     .map_rd_req       (map_rd_req),
     .map_rd_word      (map_rd_word),
     .map_rd_valid     (map_rd_valid),
@@ -427,6 +431,8 @@
     .clear_start  (map_clear_start[0]),
     .busy         (map_busy[0]),
     .clearing     (map_clearing[0]),
+    .saturated    (map_saturated[0]),
+    .saturating   (map_saturating[0]),
     .rd_req       (map_rd_req[0]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[0]),
@@ -443,6 +449,8 @@
     .clear_start  (map_clear_start[1]),
     .busy         (map_busy[1]),
     .clearing     (map_clearing[1]),
+    .saturated    (map_saturated[1]),
+    .saturating   (map_saturating[1]),
     .rd_req       (map_rd_req[1]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[1]),
@@ -459,6 +467,8 @@
     .clear_start  (map_clear_start[2]),
     .busy         (map_busy[2]),
     .clearing     (map_clearing[2]),
+    .saturated    (map_saturated[2]),
+    .saturating   (map_saturating[2]),
     .rd_req       (map_rd_req[2]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[2]),
@@ -475,6 +485,8 @@
     .clear_start  (map_clear_start[3]),
     .busy         (map_busy[3]),
     .clearing     (map_clearing[3]),
+    .saturated    (map_saturated[3]),
+    .saturating   (map_saturating[3]),
     .rd_req       (map_rd_req[3]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[3]),
@@ -491,6 +503,8 @@
     .clear_start  (map_clear_start[4]),
     .busy         (map_busy[4]),
     .clearing     (map_clearing[4]),
+    .saturated    (map_saturated[4]),
+    .saturating   (map_saturating[4]),
     .rd_req       (map_rd_req[4]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[4]),
@@ -507,6 +521,8 @@
     .clear_start  (map_clear_start[5]),
     .busy         (map_busy[5]),
     .clearing     (map_clearing[5]),
+    .saturated    (map_saturated[5]),
+    .saturating   (map_saturating[5]),
     .rd_req       (map_rd_req[5]),
     .rd_word      (map_rd_word),
     .rd_valid     (map_rd_valid[5]),
