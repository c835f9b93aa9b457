--- a/map_acc.sv
+++ b/map_acc.sv
@@ -286,6 +286,19 @@
   );
 `endif
 
+  // CLEARED SINCE RESET
+  // The RAM is never reset, so after an hclk reset it holds counts that no mismatch made. The flag may rise only
+  // once the map has been cleared since then.
+  logic cleared;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cleared <= 1'b0;
+    end else if (clearing) begin
+      cleared <= 1'b1;
+    end
+  end
+
   // SATURATION FLAG
   // The counts are taken at the RAM write port, behind the accumulator, so the flag adds no stage and no compare to
   // the accumulate loop. A clear writes zeros, which never match.
@@ -311,14 +324,14 @@
   assign full_write  = ram_wr_en && |byte_full;
 `endif
   assign clear_begin = clear_start && !clearing;
-  assign saturating  = full_write && !saturated && !clear_begin;
+  assign saturating  = full_write && cleared && !saturated && !clear_begin;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       saturated <= 1'b0;
     end else if (clear_begin) begin
       saturated <= 1'b0;
-    end else if (full_write) begin
+    end else if (full_write && cleared) begin
       saturated <= 1'b1;
     end
   end
--- a/metal_rev.sv
+++ b/metal_rev.sv
@@ -5,7 +5,7 @@
 
   // Each bit is wired to one cell of its pair, and the other cell stays in the layout unconnected beside it, so a
   // new revision is a change of metal and vias alone. Both cells are kept through synthesis and layout.
-  localparam logic [7:0] REVISION = 8'h31;
+  localparam logic [7:0] REVISION = 8'h32;
 
   logic [7:0] high;
   logic [7:0] low;
