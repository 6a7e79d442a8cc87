--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -148,8 +148,8 @@
     apb_half = 20ns;
     if ($value$plusargs("period_ns=%f", period)) core_half = period * 1ns / 2.0;
 
-    // 26.67 MHz, past what the front end can take
-    if ($test$plusargs("test=overload")) adc_half = 18.75ns;
+    // one sample every 2.8125 core cycles (26.67 MHz at 75 MHz), past the one in three that the front end takes
+    if ($test$plusargs("test=overload")) adc_half = core_half * 2.8125;
     fork
       forever #(core_half) clk_core = core_running ? ~clk_core : 1'b0;
       forever #(adc_half) clk_adc = adc_running ? ~clk_adc : 1'b0;
--- a/tb/srp_tb_tests.svh
+++ b/tb/srp_tb_tests.svh
@@ -95,7 +95,7 @@
     reg_read(REG_CNT_DROPPED, dropped);
     expect_equal("samples taken and dropped with the ADC clock stopped", last_count + dropped, adc.next_time);
     checks++;
-    if (dropped == 0) fail("CNT_DROPPED stays 0 with the ADC clock at 26.67 MHz");
+    if (dropped == 0) fail($sformatf("CNT_DROPPED stays 0 with the ADC clock at %.2f MHz", 1000.0 / (2 * adc_half / 1ns)));
     checks++;
     if (rate < 330.0 || rate > 334.0) fail($sformatf("the front end takes %.2f samples per 1000 cycles", rate));
 
