diff -ruN a/tb/srp_tb.sv b/tb/srp_tb.sv
--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -424,6 +424,7 @@
 
   `include "srp_tb_tests.svh"
   `include "srp_tb_sweep.svh"
+  `include "srp_tb_frontend.svh"
 
   initial begin
     rst_core_n = 1'b0;
@@ -460,6 +461,7 @@
       "reset_apb": test_reset_apb();
       "reset_sweep": test_reset_sweep();
       "reset_window": test_reset_window();
+      "reset_frontend": test_reset_frontend();
       "long_stall": test_long_stall();
       default: fail({"unknown test ", test});
     endcase
diff -ruN a/tb/srp_tb_frontend.svh b/tb/srp_tb_frontend.svh
--- a/tb/srp_tb_frontend.svh
+++ b/tb/srp_tb_frontend.svh
@@ -0,0 +1,322 @@
+  // core reset alone against the smoothing history and the noise floors
+
+  localparam int HISTORY_TRIALS = 4;
+  localparam int FLOOR_TRIALS = 3;
+  localparam int PEDESTAL_SAMPLES = 2500;
+  localparam int SLOT_PULSE_SUM = 1184;
+  localparam int SLOT_PULSE_DIFF = 799;
+  localparam int SLOT_F1_SUM = 3129;
+  localparam int SLOT_F1_DIFF = 644;
+
+  // a delta floor of 3 ADC steps left over from before the reset
+  localparam int SLOT_F1_SHORT = 641;
+
+  // report fields that the checks compare: type, F1 and its flags, code and SPI
+  localparam logic [63:0] FIRST_MASK = 64'h7FFF_FFFF_FFFF_FFF0;
+  localparam logic [63:0] SECOND_MASK = 64'h7FFE_0000_0000_0000;
+
+  bit          port_watched;
+  logic [63:0] port_words[$];
+
+  always @(posedge clk_core) begin
+    if (port_watched && rst_core_n && rpt_valid && rpt_ready) port_words.push_back(rpt_data);
+  end
+
+  function automatic realtime edge_distance(realtime t, realtime edge_time, realtime half);
+    real phase;
+    phase = (t - edge_time) / half;
+    phase = phase - $floor(phase);
+    return (phase < 0.5 ? phase : 1.0 - phase) * half;
+  endfunction
+
+  // the first instant from `start` on that lies at least 1 ns from every edge of the three clocks
+  function automatic realtime clear_of_edges(realtime start);
+    realtime t;
+    t = start;
+    while (edge_distance(t, last_core_edge, core_half) < 1ns || edge_distance(t, last_adc_edge, adc_half) < 1ns
+           || edge_distance(t, last_apb_edge, apb_half) < 1ns) begin
+      t += 0.25ns;
+    end
+    return t;
+  endfunction
+
+  function automatic logic [11:0] octal_of(logic [63:0] second);
+    logic [11:0] octal;
+    octal[3] = second[62];
+    octal[9] = second[61];
+    octal[4] = second[60];
+    octal[10] = second[59];
+    octal[5] = second[58];
+    octal[11] = second[57];
+    octal[6] = second[55];
+    octal[7] = second[53];
+    octal[0] = second[54];
+    octal[8] = second[51];
+    octal[1] = second[52];
+    octal[2] = second[50];
+    return octal;
+  endfunction
+
+  function automatic string reply_text(logic [63:0] first, logic [63:0] second);
+    string text;
+    text = $sformatf("Mode %s F1 %0d amplitude %0d angle %0d flags %04b code %04o", first[62:60] == 3'd2 ? "C" : "A",
+                     first[59:36], first[35:24], $signed(first[23:8]), first[7:4], octal_of(second));
+    if (second[56]) text = {text, " X"};
+    if (second[49]) text = {text, " SPI"};
+    return text;
+  endfunction
+
+  // the two words of a Mode A report for a reply of flat 9-sample pulses, whose peak is its third sample
+  function automatic void expect_reply(ref logic [63:0] expected[$], input sample_time_t f1, input logic [11:0] code,
+                                       input bit ident, input int sum, input int diff, input int ctrl, input bit sign);
+    logic [13:1] positions;
+    logic [63:0] second;
+    int bin;
+    bin = (sign ? 512 : 0) + ratio_of(sum, diff);
+    positions = code_positions(code);
+    second = '0;
+    for (int n = 1; n <= 13; n++) second[63 - n] = positions[n];
+    second[49] = ident;
+    expected.push_back({1'b1, 3'(REPORT_MODE_A), f1, 12'(sum), angle_for(bin), ctrl + model.settings.sls_margin > sum,
+                        diff < sum, 1'b0, sign, 4'h0});
+    expected.push_back(second);
+  endfunction
+
+  // every Mode A/C report seen since the reset against the expected ones, paired by the time of F1
+  function automatic void check_replies(string name, logic [63:0] expected[$]);
+    logic [63:0] seen[$];
+    bit          used[$];
+    int          found;
+
+    for (int i = 0; i < port_words.size(); i++) begin
+      if (port_words[i][63] && (port_words[i][62:60] == 3'd1 || port_words[i][62:60] == 3'd2)
+          && i + 1 < port_words.size()) begin
+        seen.push_back(port_words[i]);
+        seen.push_back(port_words[i + 1]);
+        used.push_back(0);
+        i++;
+      end else begin
+        fail($sformatf("%s: report word %016h outside a Mode A/C report", name, port_words[i]));
+      end
+    end
+
+    for (int e = 0; e < expected.size(); e += 2) begin
+      checks++;
+      found = -1;
+      for (int s = 0; s < used.size(); s++) begin
+        if (found < 0 && !used[s] && near(seen[2 * s][59:36], expected[e][59:36], 3)) found = s;
+      end
+      if (found < 0) begin
+        fail({name, ": no report, expected ", reply_text(expected[e], expected[e + 1])});
+      end else begin
+        used[found] = 1;
+        if (((seen[2 * found] ^ expected[e]) & FIRST_MASK) !== '0
+            || ((seen[2 * found + 1] ^ expected[e + 1]) & SECOND_MASK) !== '0) begin
+          fail({name, ": report ", reply_text(seen[2 * found], seen[2 * found + 1]), ", expected ",
+                reply_text(expected[e], expected[e + 1])});
+        end
+      end
+    end
+    foreach (used[s]) begin
+      checks++;
+      if (!used[s]) fail({name, ": report ", reply_text(seen[2 * s], seen[2 * s + 1]), " without a reply"});
+    end
+  endfunction
+
+  // event counters since the reset against the model
+  task automatic check_reset_counters(string name);
+    longint dut_now[COUNTERS];
+    longint model_now[COUNTERS];
+    read_counters(dut_now);
+    model_counters(model_now);
+    for (int i = 1; i < COUNTERS; i++) begin
+      checks++;
+      if (dut_now[i] != model_now[i]) begin
+        fail($sformatf("%s: %s is %0d, expected %0d", name, COUNTER_NAMES[i], dut_now[i], model_now[i]));
+      end
+    end
+  endtask
+
+  // rst_core_n falls at `fall`, and from then on every ADC input is 0
+  task automatic frontend_reset(realtime fall);
+    #(fall - $realtime);
+    rst_core_n = 1'b0;
+    model.outstanding_optional();
+    model.core_reset();
+    adc.clear_slots();
+    adc.set_time(0);
+    adc.drive_next();
+    port_words.delete();
+  endtask
+
+  // A Mode A window with start 0 is presented during the reset. The replies are put on the ADC input at the release,
+  // and the sample at the third clk_adc edge after it has time 0.
+  task automatic frontend_release(string name, realtime fall, realtime low, pulse_t replies[$]);
+    realtime rise;
+    #80ns;
+    sched.post(sched.make_window(0, 0, '0));
+    rise = clear_of_edges(fall + low);
+    #(rise - $realtime);
+    adc.add_pulses(replies);
+    $display("%s: rst_core_n low from %0.3f ns to %0.3f ns", name, fall, $realtime);
+    rst_core_n = 1'b1;
+  endtask
+
+  task automatic finish_trial(string name, sample_time_t first, int accepted, logic [63:0] expected[$]);
+    drain(first);
+    checks++;
+    if (sched.accepted != accepted + 1) fail({name, ": the window presented during the reset is not accepted"});
+    check_replies(name, expected);
+    check_reset_counters(name);
+  endtask
+
+  // The model marks an F1 within a few samples of a window edge, because T0 is known to the bench only to a sample
+  // or so. A window that waits out a core reset takes T0 = 0 exactly, so the mark for an F1 at 0 is dropped.
+  function automatic void accept_opening_reply(int notes_before);
+    string edge_note;
+    edge_note = $sformatf("reply at 0 lies within %0d samples of the edge of window 0 (0 to %0d)", WINDOW_MARGIN,
+                          model.settings.win_len_ac);
+    for (int i = model.notes.size() - 1; i >= notes_before; i--) begin
+      if (model.notes[i] == edge_note) model.notes.delete(i);
+    end
+  endfunction
+
+  // A core reset in the middle of a stream of strong samples, and a reply whose F1 is the first sample after it.
+  // With C2 and SPI in the reply, an F1 spoilt by old history lets C2 and SPI pair instead.
+  task automatic frontend_history(int trial);
+    string        name;
+    sample_time_t start;
+    pulse_t       replies[$];
+    logic [63:0]  expected[$];
+    logic [11:0]  code;
+    int           sum;
+    int           ratio;
+    bit           sign;
+    realtime      fall;
+    int           accepted;
+    int           notes_before;
+
+    name = $sformatf("history trial %0d", trial);
+    start = now() + 20;
+    for (int k = 0; k < 60; k++) begin
+      adc.add_pulse(make_pulse(start + sample_time_t'(k), 1, random.range(3000, 4000), random.range(0, 1000),
+                               random.range(0, 500), random.chance(50)));
+    end
+    while (time_diff(adc.next_time, start + 30) < 0) @(negedge clk_adc);
+    fall = clear_of_edges($realtime + random.range(0, 16) * 1ns);
+
+    code = 12'(random.next()) | 12'o0020;
+    sum = random.range(800, 1500);
+    ratio = PALETTE[random.range(0, 3)];
+    sign = random.chance(50);
+    ac_reply(replies, 0, code_positions(code), 1, sum, palette_diff(sum, ratio), sum / 4, sign);
+    accepted = sched.accepted;
+    notes_before = model.notes.size();
+    frontend_reset(fall);
+    expect_reply(expected, 0, code, 1, sum, palette_diff(sum, ratio), sum / 4, sign);
+    frontend_release(name, fall, random.range(250, 1500) * 1ns, replies);
+    finish_trial(name, 0, accepted, expected);
+    accept_opening_reply(notes_before);
+  endtask
+
+  // Floors that have followed high pedestals, and replies right after the reset. The second reply is a side lobe by
+  // its F1 alone, so it forms a bracket only if old floors hide its control amplitude.
+  task automatic frontend_floors(int trial);
+    string        name;
+    sample_time_t start;
+    sample_time_t first;
+    pulse_t       replies[$];
+    logic [63:0]  expected[$];
+    logic [11:0]  code;
+    bit           ident;
+    int           sum;
+    int           ratio;
+    bit           sign;
+    int           lobe;
+    int           diff;
+    realtime      fall;
+    int           accepted;
+
+    name = $sformatf("floors trial %0d", trial);
+    reg_write(REG_EDGE_THRESH, 4000);
+    start = now() + 20;
+    adc.add_pulse(make_pulse(start, PEDESTAL_SAMPLES, random.range(0, 500), random.range(500, 3000),
+                             random.range(500, 3000), 0));
+    while (time_diff(adc.next_time, start + sample_time_t'(PEDESTAL_SAMPLES + 4)) < 0) @(negedge clk_adc);
+    fall = clear_of_edges($realtime + random.range(0, 16) * 1ns);
+
+    first = sample_time_t'(random.range(4, 8));
+    code = 12'(random.next());
+    ident = random.chance(50);
+    sum = random.range(800, 1500);
+    ratio = PALETTE[random.range(0, 3)];
+    sign = random.chance(50);
+    ac_reply(replies, first, code_positions(code), ident, sum, palette_diff(sum, ratio), sum / 4, sign);
+    lobe = random.range(800, 1500);
+    diff = palette_diff(lobe, ratio);
+    replies.push_back(make_pulse(first + sample_time_t'(14), 9, lobe, diff, lobe, sign));
+    replies.push_back(make_pulse(first + sample_time_t'(14 + FRAME_SPACING), 9, lobe, diff, lobe / 4, sign));
+    accepted = sched.accepted;
+    frontend_reset(fall);
+    expect_reply(expected, first, code, ident, sum, palette_diff(sum, ratio), sum / 4, sign);
+    frontend_release(name, fall, random.range(250, 1500) * 1ns, replies);
+    finish_trial(name, first, accepted, expected);
+  endtask
+
+  // The three channels of a sample pass through the history in consecutive core cycles. The reset falls in core cycle
+  // `cycle` after the clk_adc edge that captures the last sample of a pulse, and the trials step it across the
+  // cycles of that sample and the two after it, so that one of them falls between the sum and the delta cycle of the
+  // sample after the pulse. Old history there leaves a delta floor behind, which the F1 after the reset shows in its
+  // bin.
+  task automatic frontend_slots(int cycle);
+    string        name;
+    sample_time_t start;
+    sample_time_t first;
+    pulse_t       replies[$];
+    logic [63:0]  expected[$];
+    realtime      fall;
+    int           accepted;
+
+    name = $sformatf("slots core cycle %0d", cycle);
+    reg_write(REG_EDGE_THRESH, 1);
+    start = now() + 20;
+    adc.add_pulse(make_pulse(start, 6, SLOT_PULSE_SUM, SLOT_PULSE_DIFF, 0, 0));
+    while (time_diff(adc.next_time, start + 5) < 0) @(negedge clk_adc);
+    @(posedge clk_adc);
+    repeat (cycle) @(negedge clk_core);
+    fall = clear_of_edges($realtime + 1ns);
+
+    first = sample_time_t'(random.range(6, 10));
+    replies.push_back(make_pulse(first, 9, SLOT_F1_SUM, SLOT_F1_DIFF, 0, 0));
+    replies.push_back(make_pulse(first + sample_time_t'(FRAME_SPACING), 9, SLOT_F1_SUM, SLOT_F1_DIFF, 0, 0));
+    accepted = sched.accepted;
+    frontend_reset(fall);
+    expect_reply(expected, first, 12'o0000, 0, SLOT_F1_SUM, SLOT_F1_DIFF, 0, 0);
+    frontend_release(name, fall, random.range(250, 1000) * 1ns, replies);
+    finish_trial(name, first, accepted, expected);
+  endtask
+
+  task automatic test_reset_frontend();
+    int bin;
+    int cycles;
+
+    port_watched = 1;
+    start_up(0);
+    adc.noise = 0;
+    adc.baseline_sum = 0;
+    adc.baseline_diff = 0;
+    adc.baseline_ctrl = 0;
+    write_palette();
+
+    // bins of a delta lost in an old floor, and those around the slot reply
+    bin = ratio_of(SLOT_F1_SUM, SLOT_F1_DIFF);
+    intent(bin != ratio_of(SLOT_F1_SUM, SLOT_F1_SHORT), "a delta floor of 3 steps moves the bin of the slot reply");
+    angle_write(0, angle_for(0));
+    angle_write(512, angle_for(512));
+    for (int r = bin - PALETTE_SPREAD; r <= bin + PALETTE_SPREAD; r++) angle_write(r, angle_for(r));
+
+    for (int trial = 0; trial < HISTORY_TRIALS; trial++) frontend_history(trial);
+    for (int trial = 0; trial < FLOOR_TRIALS; trial++) frontend_floors(trial);
+    cycles = $rtoi(3 * 2 * adc_half / (2 * core_half)) + 1;
+    for (int cycle = 1; cycle <= cycles; cycle++) frontend_slots(cycle);
+  endtask
