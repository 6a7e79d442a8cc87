diff -ruN a/tb/srp_adc_if_tb.sv b/tb/srp_adc_if_tb.sv
--- a/tb/srp_adc_if_tb.sv
+++ b/tb/srp_adc_if_tb.sv
@@ -0,0 +1,240 @@
+`timescale 1ns/1ps
+
+module srp_adc_if_tb;
+
+  localparam int FIFO_DEPTH = 8;
+  localparam int EXACT_DROPS = 65535;
+  localparam int COUNT_RANGE = 65536;
+
+  logic        clk_adc;
+  logic        clk_core;
+  logic        rst_adc_n;
+  logic        rst_core_n;
+  logic        core_rst_n;
+  logic [11:0] adc_sum;
+  logic [11:0] adc_diff;
+  logic [11:0] adc_ctrl;
+  logic        adc_sign;
+  logic        sample_take;
+  logic        sample_valid;
+  logic [36:0] sample_data;
+  logic        adc_restart;
+  logic        dropped_inc;
+
+  bit          core_running;
+  bit          adc_running;
+  logic [1:0]  recent_takes;
+  int          edges;
+  longint      presented;
+  longint      taken;
+  longint      dropped;
+  int          failures;
+
+  srp_reset_sync u_core_reset (
+    .clk       (clk_core),
+    .rst_n_in  (rst_core_n),
+    .test_mode (1'b0),
+    .rst_n_out (core_rst_n)
+  );
+
+  srp_adc_if dut (
+    .clk_adc      (clk_adc),
+    .clk_core     (clk_core),
+    .rst_adc_n    (rst_adc_n),
+    .rst_core_n   (rst_core_n),
+    .core_rst_n   (core_rst_n),
+    .scan_en      (1'b0),
+    .test_mode    (1'b0),
+    .adc_sum      (adc_sum),
+    .adc_diff     (adc_diff),
+    .adc_ctrl     (adc_ctrl),
+    .adc_sign     (adc_sign),
+    .sample_take  (sample_take),
+    .sample_valid (sample_valid),
+    .sample_data  (sample_data),
+    .adc_restart  (adc_restart),
+    .dropped_inc  (dropped_inc)
+  );
+
+  // clocks
+  initial begin
+    clk_core = 1'b0;
+    clk_adc = 1'b0;
+    core_running = 1;
+    adc_running = 1;
+    fork
+      forever #6.6665ns clk_core = core_running ? ~clk_core : 1'b0;
+      forever #25ns clk_adc = adc_running ? ~clk_adc : 1'b0;
+    join_none
+  end
+
+  // one take at most every three core cycles, as the front end takes them
+  assign sample_take = sample_valid & ~|recent_takes;
+
+  always @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) recent_takes <= '0;
+    else recent_takes <= {recent_takes[0], sample_take};
+  end
+
+  always @(posedge clk_core) begin
+    if (core_rst_n && sample_take) taken++;
+    if (core_rst_n && dropped_inc) dropped++;
+  end
+
+  // the third edge after both resets are high presents the first sample
+  always @(posedge clk_adc) begin
+    if (!rst_adc_n || !rst_core_n) begin
+      edges = 0;
+    end else begin
+      if (edges < 3) edges++;
+      if (edges >= 3) presented++;
+    end
+    #1ns;
+    adc_sum <= 12'(presented);
+    adc_diff <= 12'(presented >> 12);
+    adc_ctrl <= 12'hA5A;
+    adc_sign <= presented[0];
+  end
+
+  function automatic void judge(string item, bit good, string detail);
+    if (good) begin
+      $display("PASS %s: %s", item, detail);
+    end else begin
+      $display("FAIL %s: %s", item, detail);
+      failures++;
+    end
+  endfunction
+
+  // until neither a take nor a drop has come for 100 core cycles
+  task automatic wait_quiet();
+    int quiet;
+    quiet = 0;
+    while (quiet < 100) begin
+      @(posedge clk_core);
+      if (sample_valid || dropped_inc) quiet = 0;
+      else quiet++;
+    end
+  endtask
+
+  task automatic release_resets();
+    @(negedge clk_adc);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    rst_adc_n = 1'b1;
+  endtask
+
+  // samples presented from an empty FIFO while clk_core is stopped, counted once it runs again
+  task automatic present_with_core_stopped(int count, output longint taken_now, output longint dropped_now);
+    longint taken_before;
+    longint dropped_before;
+    taken_before = taken;
+    dropped_before = dropped;
+    core_running = 0;
+    #200ns;
+    adc_running = 1;
+    repeat (count) @(posedge clk_adc);
+    adc_running = 0;
+    #200ns;
+    core_running = 1;
+    wait_quiet();
+    taken_now = taken - taken_before;
+    dropped_now = dropped - dropped_before;
+  endtask
+
+  task automatic check_drops(int count, longint expected);
+    longint taken_now;
+    longint dropped_now;
+    present_with_core_stopped(FIFO_DEPTH + count, taken_now, dropped_now);
+    judge($sformatf("drops %0d", count), taken_now == FIFO_DEPTH && dropped_now == expected,
+          $sformatf("%0d presented with clk_core stopped, %0d taken, %0d dropped, %0d expected", FIFO_DEPTH + count, taken_now,
+                    dropped_now, expected));
+  endtask
+
+  // A reset of one domain while the FIFO is full and 65,535 drops wait for the core. clk_core resumes with the
+  // reset, and after the release samples flow until clk_adc stops.
+  task automatic reset_in_drop(bit core, output longint presented_after, output longint taken_now, output longint dropped_now);
+    longint taken_before;
+    longint dropped_before;
+    longint presented_before;
+    core_running = 0;
+    #200ns;
+    adc_running = 1;
+    repeat (FIFO_DEPTH + EXACT_DROPS) @(posedge clk_adc);
+    @(negedge clk_adc);
+    if (core) rst_core_n = 1'b0;
+    else rst_adc_n = 1'b0;
+    core_running = 1;
+    repeat (10) @(posedge clk_adc);
+    taken_before = taken;
+    dropped_before = dropped;
+    presented_before = presented;
+    @(negedge clk_adc);
+    @(negedge clk_core);
+    if (core) rst_core_n = 1'b1;
+    else rst_adc_n = 1'b1;
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    wait_quiet();
+    presented_after = presented - presented_before;
+    taken_now = taken - taken_before;
+    dropped_now = dropped - dropped_before;
+  endtask
+
+  initial begin
+    longint taken_now;
+    longint dropped_now;
+    longint presented_after;
+    longint taken_before;
+    longint dropped_before;
+
+    rst_core_n = 1'b0;
+    rst_adc_n = 1'b0;
+    presented = 0;
+    taken = 0;
+    dropped = 0;
+    failures = 0;
+    edges = 0;
+    adc_sum = '0;
+    adc_diff = '0;
+    adc_ctrl = '0;
+    adc_sign = 1'b0;
+    #500ns;
+    release_resets();
+
+    // at 20 MSPS the core keeps up
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    wait_quiet();
+    judge("running", taken == presented && dropped == 0, $sformatf("%0d presented, %0d taken, %0d dropped", presented, taken, dropped));
+
+    check_drops(12, 12);
+    check_drops(EXACT_DROPS, EXACT_DROPS);
+    check_drops(COUNT_RANGE + 5, 5);
+
+    // the core reset clears the drops not yet counted
+    reset_in_drop(1, presented_after, taken_now, dropped_now);
+    judge("core reset", taken_now == presented_after && dropped_now == 0,
+          $sformatf("after the release %0d presented, %0d taken, %0d dropped", presented_after, taken_now, dropped_now));
+    check_drops(10, 10);
+
+    // Drops before an ADC reset are kept. The core can take one sample before it sees the reset, and discards the rest.
+    taken_before = taken;
+    dropped_before = dropped;
+    reset_in_drop(0, presented_after, taken_now, dropped_now);
+    taken_now = taken - taken_before;
+    dropped_now = dropped - dropped_before;
+    judge("adc reset", dropped_now == EXACT_DROPS && taken_now >= presented_after && taken_now <= presented_after + 1,
+          $sformatf("%0d dropped, %0d taken of %0d presented after the release", dropped_now, taken_now, presented_after));
+    check_drops(9, 9);
+
+    if (failures > 0) $fatal(1, "DROP COUNT FAIL");
+    $display("DROP COUNT PASS");
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $fatal(1, "DROP COUNT FAIL: time-out at %0t", $realtime);
+  end
+
+endmodule
diff -ruN a/tb/srp_tb.sv b/tb/srp_tb.sv
--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -183,6 +183,7 @@
   // every run ends well within this, the long stall after 2^22 samples more
   initial begin
     if ($test$plusargs("test=long_stall")) #(10ms + STALL_LIMIT * 50ns);
+    else if ($test$plusargs("test=drop_bound")) #10ms;
     else #4ms;
     fail($sformatf("watchdog at %0.0f us in test %s", $realtime / 1us, test));
     finish_run();
@@ -445,6 +446,8 @@
     case (test)
       "workload": test_workload();
       "overload": test_overload();
+      "drop_stopped": test_drop_stopped();
+      "drop_bound": test_drop_bound();
       "acmatch": test_acmatch();
       "modes": test_modes();
       "windows": test_windows();
diff -ruN a/tb/srp_tb_tests.svh b/tb/srp_tb_tests.svh
--- a/tb/srp_tb_tests.svh
+++ b/tb/srp_tb_tests.svh
@@ -100,8 +100,7 @@
     if (rate < 330.0 || rate > 334.0) fail($sformatf("the front end takes %.2f samples per 1000 cycles", rate));
 
     // At 20 MHz the FIFO settles near empty, and with clk_adc stopped the core drains it. clk_core then stops,
-    // so that the ADC side writes into a FIFO that nothing reads and must keep exactly eight samples. Four drops
-    // stay within the 3-bit count that carries them to the core.
+    // so that the ADC side writes into a FIFO that nothing reads and must keep exactly eight samples.
     adc_half = 25ns;
     adc_running = 1;
     repeat (40) @(posedge clk_adc);
@@ -124,6 +123,138 @@
     expect_equal("samples taken and dropped after the FIFO was filled", last_count + dropped, adc.next_time);
   endtask
 
+  // From a drained FIFO, samples are presented at 20 MSPS with clk_core stopped, and then clk_core runs again.
+  // The front end takes the eight samples that the FIFO holds, and the rest are dropped.
+  task automatic present_with_core_stopped(int presented, output longint taken, output longint dropped);
+    logic [31:0] samples_before;
+    logic [31:0] dropped_before;
+    logic [31:0] samples_after;
+    logic [31:0] dropped_after;
+    logic [31:0] previous;
+    reg_read(REG_CNT_SAMPLES, samples_before);
+    reg_read(REG_CNT_DROPPED, dropped_before);
+    core_running = 0;
+    #200ns;
+    adc_running = 1;
+    repeat (presented) @(posedge clk_adc);
+    adc_running = 0;
+    #200ns;
+    core_running = 1;
+    #1us;
+
+    // a large count takes a while to reach CNT_DROPPED, so it is read until it holds still
+    reg_read(REG_CNT_DROPPED, dropped_after);
+    do begin
+      previous = dropped_after;
+      #1us;
+      reg_read(REG_CNT_DROPPED, dropped_after);
+    end while (dropped_after != previous);
+    reg_read(REG_CNT_SAMPLES, samples_after);
+    taken = longint'(samples_after - samples_before);
+    dropped = longint'(dropped_after - dropped_before);
+  endtask
+
+  // as above, with a reset of one domain asserted once the FIFO is full, and clk_core resumed with it
+  task automatic reset_in_drop(bit core, int presented);
+    core_running = 0;
+    #200ns;
+    adc_running = 1;
+    repeat (presented) @(posedge clk_adc);
+    @(negedge clk_adc);
+    if (core) rst_core_n = 1'b0;
+    else rst_adc_n = 1'b0;
+    core_running = 1;
+    repeat (10) @(posedge clk_adc);
+    release_core_and_adc(core, !core);
+  endtask
+
+  task automatic test_drop_stopped();
+    localparam int FIFO_DEPTH = 8;
+    longint      taken;
+    longint      dropped;
+    logic [31:0] samples_before;
+    logic [31:0] dropped_before;
+    logic [31:0] samples;
+    logic [31:0] value;
+    sample_time_t released;
+    longint      early;
+
+    adc.model_enabled = 0;
+    start_up(0);
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    #1us;
+
+    // twelve drops
+    present_with_core_stopped(FIFO_DEPTH + 12, taken, dropped);
+    expect_equal("samples taken of 20 presented with clk_core stopped", taken, FIFO_DEPTH);
+    expect_equal("samples dropped of 20 presented with clk_core stopped", dropped, 12);
+    reg_read(REG_CNT_SAMPLES, samples);
+    reg_read(REG_CNT_DROPPED, value);
+    expect_equal("samples taken and dropped with clk_core stopped", samples + value, adc.next_time);
+
+    // core reset with drops not yet seen by the core
+    reset_in_drop(1, FIFO_DEPTH + 12);
+    released = adc.next_time;
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    #1us;
+    reg_read(REG_CNT_SAMPLES, samples);
+    reg_read(REG_CNT_DROPPED, value);
+    expect_equal("CNT_DROPPED after a core reset in mid-drop", value, 0);
+    expect_equal("CNT_SAMPLES after a core reset in mid-drop", samples, adc.next_time - released);
+    present_with_core_stopped(FIFO_DEPTH + 10, taken, dropped);
+    expect_equal("samples taken with clk_core stopped after a core reset", taken, FIFO_DEPTH);
+    expect_equal("samples dropped with clk_core stopped after a core reset", dropped, 10);
+
+    // ADC reset with drops not yet seen by the core.
+    // The core can take one sample before it sees the reset, and discards the rest of the FIFO.
+    reg_read(REG_CNT_SAMPLES, samples_before);
+    reg_read(REG_CNT_DROPPED, dropped_before);
+    reset_in_drop(0, FIFO_DEPTH + 12);
+    released = adc.next_time;
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    #1us;
+    reg_read(REG_CNT_SAMPLES, samples);
+    reg_read(REG_CNT_DROPPED, value);
+    expect_equal("samples dropped before an ADC reset in mid-drop", value - dropped_before, 12);
+    early = longint'(samples - samples_before) - longint'(adc.next_time - released);
+    checks++;
+    if (early < 0 || early > 1) fail($sformatf("%0d samples taken from the full FIFO during an ADC reset", early));
+    present_with_core_stopped(FIFO_DEPTH + 9, taken, dropped);
+    expect_equal("samples taken with clk_core stopped after an ADC reset", taken, FIFO_DEPTH);
+    expect_equal("samples dropped with clk_core stopped after an ADC reset", dropped, 9);
+  endtask
+
+  // 65,535 drops, then 65,541, in 7 ms of simulated time, too long for the sign-off runs
+  task automatic test_drop_bound();
+    localparam int FIFO_DEPTH = 8;
+    localparam int EXACT_DROPS = 65535;
+    localparam int COUNT_RANGE = 65536;
+    longint      taken;
+    longint      dropped;
+    logic [31:0] samples;
+    logic [31:0] value;
+
+    adc.model_enabled = 0;
+    start_up(0);
+    repeat (40) @(posedge clk_adc);
+    adc_running = 0;
+    #1us;
+
+    present_with_core_stopped(FIFO_DEPTH + EXACT_DROPS, taken, dropped);
+    expect_equal("samples taken of 65,543 presented with clk_core stopped", taken, FIFO_DEPTH);
+    expect_equal("samples dropped of 65,543 presented with clk_core stopped", dropped, EXACT_DROPS);
+
+    present_with_core_stopped(FIFO_DEPTH + COUNT_RANGE + 5, taken, dropped);
+    expect_equal("samples taken of 65,549 presented with clk_core stopped", taken, FIFO_DEPTH);
+    expect_equal("samples dropped of 65,549 presented with clk_core stopped, less 65,536", dropped, 5);
+    reg_read(REG_CNT_SAMPLES, samples);
+    reg_read(REG_CNT_DROPPED, value);
+    expect_equal("samples taken and dropped, with 65,536 drops lost", samples + value + COUNT_RANGE, adc.next_time);
+  endtask
+
   // Mode A/C matcher cases
 
   task automatic test_acmatch();
