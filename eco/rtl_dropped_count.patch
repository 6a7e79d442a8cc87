--- a/rtl/srp_adc_if.sv
+++ b/rtl/srp_adc_if.sv
@@ -37,17 +37,17 @@
   logic [3:0]  write_next;
   logic [3:0]  read_gray_adc;
   logic        full;
-  logic [2:0]  drop_gray;
-  logic [2:0]  drop_binary;
-  logic [2:0]  drop_next;
+  logic [15:0] drop_gray;
+  logic [15:0] drop_binary;
+  logic [15:0] drop_next;
   logic [36:0] entry [8];
   logic [3:0]  read_gray;
   logic [3:0]  read_binary;
   logic [3:0]  read_next;
   logic [3:0]  write_gray_core;
-  logic [2:0]  drop_gray_core;
-  logic [2:0]  drop_binary_core;
-  logic [2:0]  drop_seen;
+  logic [15:0] drop_gray_core;
+  logic [15:0] drop_seen;
+  logic [15:0] drop_seen_gray;
 
   // adc reset
   srp_reset_sync u_adc_reset (
@@ -105,8 +105,11 @@
   assign write_next = write_binary + 4'd1;
   assign full = (write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]});
 
-  assign drop_binary = {drop_gray[2], ^drop_gray[2:1], ^drop_gray};
-  assign drop_next = drop_binary + 3'd1;
+  for (genvar i = 0; i < 16; i++) begin : g_drop_binary
+    assign drop_binary[i] = ^drop_gray[15:i];
+  end
+
+  assign drop_next = drop_binary + 16'd1;
 
   // An ADC reset leaves the pointers as they are and only stops the writes,
   // so that the core never sees a pointer jump while it reads.
@@ -202,7 +205,7 @@
   assign sample_data = entry[read_binary[2:0]];
 
   // dropped samples
-  for (genvar i = 0; i < 3; i++) begin : g_drop_sync
+  for (genvar i = 0; i < 16; i++) begin : g_drop_sync
     srp_sync u_sync (
       .clk   (clk_core),
       .rst_n (core_rst_n),
@@ -211,14 +214,15 @@
     );
   end
 
-  assign drop_binary_core = {drop_gray_core[2], ^drop_gray_core[2:1], ^drop_gray_core};
-  assign dropped_inc = ~core_hold & (drop_binary_core != drop_seen);
+  // the seen count is compared in Gray code, which avoids a 16-bit decode chain
+  assign drop_seen_gray = drop_seen ^ (drop_seen >> 1);
+  assign dropped_inc = ~core_hold & (drop_gray_core != drop_seen_gray);
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       drop_seen <= '0;
     end else if (dropped_inc) begin
-      drop_seen <= drop_seen + 3'd1;
+      drop_seen <= drop_seen + 16'd1;
     end
   end
 
