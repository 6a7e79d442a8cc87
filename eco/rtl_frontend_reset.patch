--- a/rtl/srp_frontend.sv
+++ b/rtl/srp_frontend.sv
@@ -49,6 +49,7 @@
   logic        edge_above;
   logic        quiet;
   logic [3:1]  lookup_wait;
+  logic        clear;
 
   // three-cycle sample slot
   assign sample_take = sample_valid & ~slot[1] & ~slot[2];
@@ -92,7 +93,9 @@
 
   assign frontend_time = (slot[3:1] != 3'd0) ? sample_time : next_time;
 
-  // channel history and floors
+  // channel history and floors, cleared by a restart of the signal path and by a core reset; their gates open during
+  // reset, as the sample gate does
+  assign clear = restart | ~rst_n;
   assign floor_update[0] = slot[3] & ~edge_above;
   assign floor_update[1] = slot[4] & quiet;
   assign floor_update[2] = slot[5] & quiet;
@@ -106,13 +109,13 @@
 
     srp_clock_gate u_history_gate (
       .clk     (clk),
-      .enable  (restart | slot[c + 1]),
+      .enable  (clear | slot[c + 1]),
       .scan_en (scan_en),
       .gclk    (history_clk)
     );
 
     always_ff @(posedge history_clk) begin
-      if (restart) begin
+      if (clear) begin
         last1 <= '0;
         last2 <= '0;
       end else begin
@@ -123,13 +126,13 @@
 
     srp_clock_gate u_floor_gate (
       .clk     (clk),
-      .enable  (restart | floor_update[c]),
+      .enable  (clear | floor_update[c]),
       .scan_en (scan_en),
       .gclk    (floor_clk)
     );
 
     always_ff @(posedge floor_clk) begin
-      if (restart) begin
+      if (clear) begin
         level <= '0;
       end else begin
         level <= floor_next;
