--- a/rtl/srp_regs.sv
+++ b/rtl/srp_regs.sv
@@ -122,6 +122,9 @@
 
   assign capture = request_sync & ~execute & ~(|read_wait) & ~acknowledge & ~core_hold;
 
+  // An angle-table access is acknowledged three cycles after it executes, a write as a read. By then the macro has
+  // registered the write, also where a lookup of the same bin held it back one cycle (srp_angle_table), so a core
+  // reset after the acknowledge can no longer lose it: a write that APB completes has taken effect.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       execute <= 1'b0;
@@ -133,11 +136,11 @@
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
