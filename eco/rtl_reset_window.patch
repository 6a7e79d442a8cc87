--- a/rtl/srp_apb.sv
+++ b/rtl/srp_apb.sv
@@ -78,7 +78,8 @@
   assign idle = ~request & ~releasing;
   assign access = apb_psel & apb_penable & ~apb_pready;
   assign start = access & idle & ~core_in_reset & ~apb_hold;
-  assign refuse = access & idle & core_in_reset;
+  // an access during a core reset is refused at once, also while the handshake of the last one still returns
+  assign refuse = access & ~request & core_in_reset;
   assign complete = request & acknowledge_sync;
 
   // four-phase request and acknowledge
--- a/rtl/srp_regs.sv
+++ b/rtl/srp_regs.sv
@@ -122,6 +122,8 @@
 
   assign capture = request_sync & ~execute & ~(|read_wait) & ~acknowledge & ~core_hold;
 
+  // an angle-table write waits as a read does, until the macro has registered it, so that a core reset after the
+  // acknowledge cannot lose it
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       execute <= 1'b0;
@@ -133,11 +135,11 @@
       acknowledge <= 1'b0;
     end else begin
       execute <= capture;
-      read_wait <= {read_wait[1:0], execute & angle_hit & ~write_q};
+      read_wait <= {read_wait[1:0], execute & angle_hit};
       if (acknowledge) begin
         acknowledge <= request_sync;
       end else begin
-        acknowledge <= (execute & ~(angle_hit & ~write_q)) | read_wait[2];
+        acknowledge <= (execute & ~angle_hit) | read_wait[2];
       end
     end
   end
@@ -306,7 +308,7 @@
 
   srp_clock_gate u_rdata_gate (
     .clk     (clk),
-    .enable  (execute | read_wait[2]),
+    .enable  (execute | (read_wait[2] & ~write_q)),
     .scan_en (scan_en),
     .gclk    (rdata_clk)
   );
