--- a/tb/srp_apb_driver.sv
+++ b/tb/srp_apb_driver.sv
@@ -15,9 +15,18 @@
 
   localparam int TIMEOUT_CYCLES = 200;
 
+  // clk_apb cycles of an access with no reset around, from its setup phase to its completion, both counted
+  localparam int ACCESS_LIMIT = 9;
+
   bit          busy;
   bit          last_cut;
   int          last_cycles;
+  bit          reset_in_access;
+  bit          timed;
+  int          longest_register;
+  int          longest_angle;
+  int          completions;
+  int          clock_edges;
 
   initial begin
     apb_psel = 1'b0;
@@ -28,15 +37,23 @@
     busy = 0;
     last_cut = 0;
     last_cycles = 0;
+    reset_in_access = 0;
+    timed = 0;
+    longest_register = 0;
+    longest_angle = 0;
+    completions = 0;
+    clock_edges = 0;
   end
 
-  // with now set, the setup phase is driven at once, so that the next edge samples it
+  // With now set, the setup phase is driven at once, so that the next edge samples it. With keep set, the access
+  // stays presented through an APB reset, as by a master that did not see the reset.
   task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
-                        output logic [31:0] read_data, output bit error);
+                        output logic [31:0] read_data, output bit error, input bit keep = 0);
     int cycles;
     if (busy) fail("overlapping accesses in the bench");
     busy = 1;
     last_cut = 0;
+    reset_in_access = !rst_apb_n;
     read_data = '0;
     error = 0;
     if (!now) begin
@@ -54,13 +71,16 @@
     cycles = 1;
     forever begin
       @(posedge clk_apb);
-      if (!rst_apb_n) begin
+      if (!rst_apb_n && !keep) begin
         last_cut = 1;
         break;
       end
       if (apb_pready) begin
         read_data = apb_prdata;
         error = apb_pslverr;
+        if (write && !error && address[15:12] == 4'h1 && apb_prdata !== 32'h0) begin
+          fail($sformatf("write to %04h completed with read data %08h", address, apb_prdata));
+        end
         break;
       end
       cycles++;
@@ -70,6 +90,7 @@
       end
     end
     last_cycles = cycles;
+    if (timed && !reset_in_access && !last_cut) check_time(address, cycles + 1);
     #1ns;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -86,9 +107,24 @@
     access(0, address, 32'h0, 0, data, error);
   endtask
 
+  function automatic void check_time(logic [15:0] address, int cycles);
+    bit angle;
+    angle = address[15:12] == 4'h1;
+    checks++;
+    if (cycles > ACCESS_LIMIT) fail($sformatf("access to %04h took %0d APB cycles", address, cycles));
+    if (angle && cycles > longest_angle) longest_angle = cycles;
+    if (!angle && cycles > longest_register) longest_register = cycles;
+  endfunction
+
+  always @(negedge rst_apb_n) begin
+    if (busy) reset_in_access = 1;
+  end
+
   // no completion outside an access phase
   always @(posedge clk_apb) begin
+    clock_edges++;
     if (rst_apb_n && apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
+    if (rst_apb_n && apb_pready && apb_psel && apb_penable) completions++;
   end
 
 endmodule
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
@@ -184,6 +184,7 @@
   initial begin
     if ($test$plusargs("test=long_stall")) #(10ms + STALL_LIMIT * 50ns);
     else if ($test$plusargs("test=drop_bound")) #10ms;
+    else if ($test$plusargs("test=reset_sweep")) #1s;
     else #4ms;
     fail($sformatf("watchdog at %0.0f us in test %s", $realtime / 1us, test));
     finish_run();
@@ -422,6 +423,7 @@
   endtask
 
   `include "srp_tb_tests.svh"
+  `include "srp_tb_sweep.svh"
 
   initial begin
     rst_core_n = 1'b0;
@@ -456,6 +458,8 @@
       "reset_core": test_reset_core();
       "reset_adc": test_reset_adc();
       "reset_apb": test_reset_apb();
+      "reset_sweep": test_reset_sweep();
+      "reset_window": test_reset_window();
       "long_stall": test_long_stall();
       default: fail({"unknown test ", test});
     endcase
--- a/tb/srp_tb_sweep.svh
+++ b/tb/srp_tb_sweep.svh
@@ -0,0 +1,830 @@
+  // reset sweeps across single APB accesses
+
+  typedef enum int {ACCESS_REG_WRITE, ACCESS_ANGLE_WRITE, ACCESS_ANGLE_READ, ACCESS_REG_READ, ACCESS_ANGLE_COLLIDE} access_kind_t;
+  typedef enum int {DRIFT_NONE, DRIFT_CORE, DRIFT_APB} drift_kind_t;
+
+  localparam int ACCESS_KINDS = 5;
+  localparam string ACCESS_NAMES[ACCESS_KINDS] = '{"reg_write", "angle_write", "angle_read", "reg_read", "angle_collide"};
+  localparam string DRIFT_NAMES[3] = '{"none", "core", "apb"};
+
+  // APB cycles before each access, so that the handshake of the access before has returned to idle
+  localparam int SETTLE_CYCLES = 4;
+
+  // APB cycles after the completion that the resets still cover, for the return of the handshake
+  localparam int TAIL_CYCLES = 4;
+
+  localparam int GUARD_BIN = SWEEP_BIN + 1;
+  localparam logic [15:0] REG_GUARD_BIN = REG_ANGLE + 16'(4 * GUARD_BIN);
+
+  // The colliding write goes to the bin of a single pulse shape. With the ADC noise and baseline at 0 every such
+  // pulse gives the same bin, and the same number of core edges from the capture of its first sample below the
+  // threshold to its lookup, while the front end takes every sample as it comes. The smoothing keeps the pulse above
+  // the threshold for two samples past its last one.
+  localparam int COLLIDE_WIDTH = 9;
+  localparam int COLLIDE_END = COLLIDE_WIDTH + 2;
+  localparam int COLLIDE_SUM = 1200;
+  localparam int COLLIDE_RATIO = 160;
+  localparam int LAG_FIRST = -48;
+  localparam int LAG_LAST = 8;
+  localparam int CALIBRATION_SPACING = 70;
+
+  // APB cycles from the alignment of the core phase to a colliding write, which leaves room to plan its pulse
+  localparam int COLLIDE_LEAD = 40;
+
+  typedef struct {
+    bit           core;
+    access_kind_t access;
+    realtime      phase;
+    drift_kind_t  drift;
+    int           drift_cycle;
+    realtime      drift_step;
+  } sweep_case_t;
+
+  typedef struct {
+    int trials;
+    int cut;
+    int effect;
+    int failures;
+  } sweep_count_t;
+
+  bit          recording;
+  realtime     recorded_time[$];
+  bit          recorded_core[$];
+  realtime     last_apb_edge;
+  logic [31:0] known[logic [15:0]];
+  logic [15:0] reported_angle[int];
+  int          collide_bin;
+  int          collide_lag;
+
+  // core edges before the setup edge of a colliding write, relative to it
+  realtime     lead_edges[$];
+
+  // a failing trial of the window run fails the run as any other check does
+  bit          window_run;
+
+  always @(posedge clk_core) begin
+    if (recording) begin
+      recorded_time.push_back($realtime);
+      recorded_core.push_back(1);
+    end
+  end
+
+  always @(posedge clk_apb) begin
+    last_apb_edge = $realtime;
+    if (recording) begin
+      recorded_time.push_back($realtime);
+      recorded_core.push_back(0);
+    end
+  end
+
+  // angle of each Mode A/C report by the arrival time of its F1
+  always @(posedge clk_core) begin
+    if (rst_core_n && rpt_valid && rpt_ready && rpt_data[63] && (rpt_data[62:60] == 3'd1 || rpt_data[62:60] == 3'd2)) begin
+      reported_angle[int'(rpt_data[59:36])] = rpt_data[23:8];
+    end
+  end
+
+  function automatic real absolute_real(real value);
+    return value < 0 ? -value : value;
+  endfunction
+
+  function automatic logic [15:0] target_of(access_kind_t access);
+    case (access)
+      ACCESS_REG_WRITE: return REG_WIN_LEN_S;
+      ACCESS_REG_READ: return REG_TOL_A;
+      ACCESS_ANGLE_COLLIDE: return REG_ANGLE + 16'(4 * collide_bin);
+      default: return REG_SWEEP_BIN;
+    endcase
+  endfunction
+
+  function automatic logic [15:0] guard_of(access_kind_t access);
+    case (access)
+      ACCESS_REG_WRITE: return REG_WIN_LEN_AC;
+      ACCESS_REG_READ: return REG_TOL_T;
+      ACCESS_ANGLE_COLLIDE: return REG_ANGLE + 16'(4 * (collide_bin + 1));
+      default: return REG_GUARD_BIN;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] mask_of(logic [15:0] address);
+    case (address)
+      REG_TOL_T: return 32'h7;
+      REG_TOL_A: return 32'hFFF;
+      default: return 32'hFFFF;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] reset_value_of(logic [15:0] address);
+    case (address)
+      REG_TOL_T: return 32'd2;
+      REG_TOL_A: return 32'd256;
+      REG_WIN_LEN_AC: return 32'd800;
+      REG_WIN_LEN_S: return 32'd3000;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  function automatic bit writes(access_kind_t access);
+    return access == ACCESS_REG_WRITE || access == ACCESS_ANGLE_WRITE || access == ACCESS_ANGLE_COLLIDE;
+  endfunction
+
+  function automatic void follow_sweep(logic [15:0] address, logic [31:0] value);
+    known[address] = value;
+    if (address >= REG_ANGLE) model.angles.load(int'(address - REG_ANGLE) / 4, value[15:0]);
+    else apply_setting(address, value);
+  endfunction
+
+  // what a core reset leaves in the registers of the sweep, while the angle table keeps its contents
+  function automatic void follow_core_reset();
+    foreach (known[address]) begin
+      if (address < REG_ANGLE) known[address] = reset_value_of(address);
+    end
+  endfunction
+
+  // the register that is read holds a value other than its reset value, which a core reset restores
+  task automatic prepare_read(access_kind_t access);
+    logic [15:0] address;
+    address = target_of(access);
+    if (access == ACCESS_REG_READ && known[address] == reset_value_of(address)) begin
+      reg_write(address, 32'h5A5);
+      known[address] = 32'h5A5;
+    end
+  endtask
+
+  // Commensurate periods repeat their pattern of edges after `count` core periods, and the order of core and APB
+  // edges then changes only where the core phase crosses a multiple of the APB period divided by `count`.
+  function automatic realtime phase_step(realtime period);
+    realtime apb_period;
+    real     ratio;
+    apb_period = 2 * apb_half;
+    for (int count = 1; count <= 64; count++) begin
+      ratio = count * period / apb_period;
+      if (absolute_real(ratio - $floor(ratio + 0.5)) * apb_period < 0.05ns) return apb_period / count;
+    end
+    return 0.5ns;
+  endfunction
+
+  task automatic measure_core_period(output realtime period);
+    realtime first;
+    @(posedge clk_core);
+    first = $realtime;
+    @(posedge clk_core);
+    period = $realtime - first;
+  endtask
+
+  function automatic realtime apb_edge_ahead(int cycles);
+    return last_apb_edge + cycles * 2 * apb_half;
+  endfunction
+
+  // the sample that the ADC edge at `edge_time` captures, with both resets high
+  function automatic sample_time_t sample_at(realtime edge_time);
+    return adc.next_time + sample_time_t'($rtoi((edge_time - last_adc_edge) / (2 * adc_half) + 0.5) - 1);
+  endfunction
+
+  // the first ADC edge in [low, high), or -1
+  function automatic realtime adc_edge_within(realtime low, realtime high);
+    realtime edge_time;
+    edge_time = last_adc_edge;
+    while (edge_time < low) edge_time += 2 * adc_half;
+    return edge_time < high ? edge_time : -1;
+  endfunction
+
+  // One clk_core high phase is stretched so that the first core edge after the APB edge `start` follows it by `phase`.
+  // `start` lies at least three APB cycles ahead, so the stretch ends before it.
+  task automatic align_core(realtime phase, realtime period, realtime start);
+    realtime next_edge;
+    realtime shift;
+    realtime half;
+    next_edge = last_core_edge;
+    while (next_edge <= start) next_edge += period;
+    shift = phase - (next_edge - start);
+    if (shift < 0) shift += period;
+    half = core_half;
+    @(negedge clk_core);
+    core_half = half + shift;
+    @(posedge clk_core);
+    core_half = half;
+  endtask
+
+  // One clk_core high phase, or one clk_apb high phase, is stretched in APB cycle `cycle` of the access, as a drift
+  // between clocks that are not exactly commensurate moves one core edge across one APB edge.
+  task automatic drift_clock(sweep_case_t c);
+    realtime half;
+    repeat (c.drift_cycle + 1) @(posedge clk_apb);
+    if (c.drift == DRIFT_CORE) begin
+      half = core_half;
+      @(negedge clk_core);
+      core_half = half + c.drift_step;
+      @(posedge clk_core);
+      core_half = half;
+    end else if (c.drift == DRIFT_APB) begin
+      half = apb_half;
+      @(negedge clk_apb);
+      apb_half = half + c.drift_step;
+      @(posedge clk_apb);
+      apb_half = half;
+    end
+  endtask
+
+  // The access of a case, its setup phase driven 1 ns after the APB edge `start`. With `reset_at` at or above zero
+  // the reset of the case falls that long after `start`. With `record` set, the edges from the alignment on are kept.
+  task automatic run_access(sweep_case_t c, realtime period, realtime start, realtime reset_at, logic [31:0] data,
+                            bit record, output realtime phase, output bit error, output logic [31:0] read_data);
+    logic [15:0] address;
+    address = target_of(c.access);
+    align_core(c.phase, period, start);
+    if (record) begin
+      recorded_time.delete();
+      recorded_core.delete();
+      recording = 1;
+    end
+    #(start - 2 * apb_half + 1ns - $realtime);
+    phase = -1;
+    fork
+      apb.access(writes(c.access), address, data, 0, read_data, error);
+      if (c.drift != DRIFT_NONE) drift_clock(c);
+      begin
+        @(posedge clk_apb);
+        @(posedge clk_core);
+        phase = $realtime - start;
+      end
+    join_none
+    wait (apb.busy);
+    if (reset_at >= 0) begin
+      #(start + reset_at - $realtime);
+      if (c.core) begin
+        rst_core_n = 1'b0;
+        model.outstanding_optional();
+        model.core_reset();
+        adc.clear_slots();
+        adc.set_time(0);
+      end else begin
+        rst_apb_n = 1'b0;
+      end
+    end
+    wait (!apb.busy);
+    wait (phase >= 0);
+    #1ns;
+  endtask
+
+  // The setup edge of a colliding write, of the APB edges from `first` on, and the ADC edge that ends its pulse.
+  // The ADC edge must lie `lag` core edges after the first edge of the access phase (A2), counted on `edges`, the
+  // core edges of the write relative to its setup edge, and at least three core edges after the ADC edge before it,
+  // so that the front end takes the sample without delay. APB and ADC edges repeat every 200 ns, so five APB edges in
+  // a row see the ADC edges at offsets 10 ns apart, and one of them fits an interval of a whole core period.
+  function automatic bit collision_start(realtime edges[$], realtime apb_2, int lag, realtime first, output realtime start,
+                                         output realtime adc_edge);
+    int earlier;
+    int index;
+    int taken;
+    earlier = 0;
+    foreach (edges[i]) if (edges[i] <= apb_2) earlier++;
+    index = earlier + lag;
+    if (index < 1 || index >= edges.size()) return 0;
+    for (int candidate = 0; candidate < 5; candidate++) begin
+      start = first + candidate * 2 * apb_half;
+      adc_edge = adc_edge_within(start + edges[index - 1] + 0.5ns, start + edges[index] - 0.5ns);
+      if (adc_edge < 0) continue;
+      taken = 0;
+      foreach (edges[i]) if (start + edges[i] > adc_edge - 2 * adc_half && start + edges[i] <= adc_edge) taken++;
+      if (taken >= 3 && start + edges[0] < adc_edge - 2 * adc_half) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void plan_pulse(srp_plan plan, realtime adc_edge, bit framed);
+    sample_time_t f1;
+    f1 = sample_at(adc_edge) - sample_time_t'(COLLIDE_END);
+    single(plan, f1, COLLIDE_WIDTH, COLLIDE_SUM, COLLIDE_RATIO, 0);
+    if (framed) single(plan, f1 + sample_time_t'(FRAME_SPACING), COLLIDE_WIDTH, COLLIDE_SUM, COLLIDE_RATIO, 0);
+  endfunction
+
+  // the setup edge of a colliding write in a trial, on the edges of the undisturbed access of its case
+  task automatic plan_collision(output realtime start);
+    realtime edges[$];
+    realtime apb_2;
+    realtime adc_edge;
+    int      apb_edges;
+    srp_plan plan;
+
+    edges = lead_edges;
+    apb_edges = 0;
+    foreach (recorded_time[i]) begin
+      if (recorded_core[i]) edges.push_back(recorded_time[i]);
+      else if (apb_edges++ == 2) apb_2 = recorded_time[i];
+    end
+    if (!collision_start(edges, apb_2, collide_lag, apb_edge_ahead(COLLIDE_LEAD), start, adc_edge)) begin
+      fail("no ADC edge fits a colliding write");
+      start = apb_edge_ahead(COLLIDE_LEAD);
+      return;
+    end
+    plan = new(model.settings);
+    plan_pulse(plan, adc_edge, 0);
+    play(plan);
+  endtask
+
+  // A framing pair for each lag, whose F1 looks up the bin while a write to it runs with the pulse's ADC edge `lag`
+  // core edges after the first edge of the access phase. The lookup returns the old angle up to the lag at which the
+  // write and the lookup meet in one cycle, where the write waits, and the new angle beyond it.
+  task automatic calibrate_lookup(realtime period);
+    srp_plan      plan;
+    realtime      phase;
+    realtime      edges[$];
+    realtime      first;
+    realtime      start;
+    realtime      adc_edge;
+    realtime      starts[$];
+    sample_time_t f1s[$];
+    sample_time_t f1;
+    sample_time_t started;
+    logic [15:0]  value;
+    logic [31:0]  unused;
+    logic [15:0]  angle;
+    int           lags[$];
+    int           last_old;
+    int           first_new;
+    bit           error;
+
+    reg_write(REG_WIN_LEN_AC, 9000);
+    angle_write(collide_bin, 16'h3FFF);
+    plan = new(model.settings);
+    plan.window(now() + 10, 0, now() + 40, '0);
+    phase = 0.5 * period;
+    for (int n = -80; n <= 40; n++) edges.push_back(phase + n * period);
+    first = apb_edge_ahead($rtoi(5us / (2 * apb_half)));
+    for (int lag = LAG_FIRST; lag <= LAG_LAST; lag++) begin
+      forever begin
+        if (!collision_start(edges, 4 * apb_half, lag, first, start, adc_edge)) begin
+          fail($sformatf("no edges for a lookup %0d core edges after the access phase begins", lag));
+          return;
+        end
+        f1 = sample_at(adc_edge) - sample_time_t'(COLLIDE_END);
+        if (clear_of_pulses(plan, f1, 20) && clear_of_pulses(plan, f1 + sample_time_t'(FRAME_SPACING), 20)) break;
+        first = start + 5 * 2 * apb_half;
+      end
+      plan_pulse(plan, adc_edge, 1);
+      lags.push_back(lag);
+      starts.push_back(start);
+      f1s.push_back(f1);
+      first = start + $rtoi(CALIBRATION_SPACING * 2 * adc_half / (2 * apb_half)) * 2 * apb_half;
+    end
+    play(plan);
+
+    // each write with the core phase of its candidate, set well before the pulse's ADC edge
+    foreach (lags[k]) begin
+      #(starts[k] - COLLIDE_LEAD * 2 * apb_half - $realtime);
+      align_core(phase, period, starts[k]);
+      #(starts[k] - 2 * apb_half + 1ns - $realtime);
+      value = 16'h4000 + 16'(k);
+      started = adc.core_time();
+      apb.access(1, REG_ANGLE + 16'(4 * collide_bin), {16'h0, value}, 0, unused, error);
+      if (error) fail("a write of the lookup calibration is answered with pslverr");
+      model.angles.write(collide_bin, value, started, adc.next_time);
+    end
+    drain(f1s[f1s.size() - 1] + sample_time_t'(FRAME_SPACING));
+
+    last_old = LAG_FIRST - 1;
+    first_new = LAG_LAST + 1;
+    foreach (lags[k]) begin
+      checks++;
+      if (!reported_angle.exists(int'(f1s[k]))) begin
+        fail($sformatf("no report of the F1 at %0d in the lookup calibration", f1s[k]));
+        continue;
+      end
+      angle = reported_angle[int'(f1s[k])];
+      if (angle == 16'h4000 + 16'(k)) begin
+        if (first_new > lags[k]) first_new = lags[k];
+      end else if (angle == (k == 0 ? 16'h3FFF : 16'h4000 + 16'(k - 1))) begin
+        last_old = lags[k];
+      end else begin
+        fail($sformatf("the lookup at lag %0d returns %04h", lags[k], angle));
+      end
+    end
+    checks++;
+    if (last_old + 1 != first_new || last_old < LAG_FIRST || first_new > LAG_LAST) begin
+      fail($sformatf("no single boundary between old and new angles: last old at lag %0d, first new at %0d", last_old,
+                     first_new));
+    end
+    collide_lag = last_old;
+    $display("lookup calibration: a write to bin %0d and its lookup meet when the sample that ends the pulse is captured %0d core edges from the access phase",
+             collide_bin, collide_lag);
+    reg_write(REG_WIN_LEN_AC, 800);
+    follow_sweep(REG_ANGLE + 16'(4 * collide_bin), {16'h0, 16'h4000 + 16'(lags.size() - 1)});
+  endtask
+
+  // a recorded edge as An, the APB edge n after the setup edge A0, or Cn, the n-th core edge after A0
+  function automatic string edge_name(int index);
+    int core_edges;
+    int apb_edges;
+    core_edges = 0;
+    apb_edges = 0;
+    for (int i = 0; i <= index; i++) begin
+      if (recorded_core[i]) core_edges++;
+      else apb_edges++;
+    end
+    return recorded_core[index] ? $sformatf("C%0d", core_edges) : $sformatf("A%0d", apb_edges - 1);
+  endfunction
+
+  function automatic string case_name(sweep_case_t c, realtime period);
+    string text;
+    text = $sformatf("%s reset, %s, period %.3f ns, phase %.3f ns", c.core ? "core" : "apb", ACCESS_NAMES[c.access], period,
+                     c.phase);
+    if (c.drift != DRIFT_NONE) text = {text, $sformatf(", %s drift of %.3f ns in APB cycle %0d", DRIFT_NAMES[c.drift],
+                                                           c.drift_step, c.drift_cycle)};
+    return text;
+  endfunction
+
+  // An undisturbed access of the case records the edges from its setup edge until TAIL_CYCLES after its completion,
+  // and must take effect. Each interval between two edges then gets one reset, 40% of the way into it. With `only_after`
+  // at or above zero, only the interval that begins `skip` edges after APB edge `only_after` gets one, or with
+  // `whole_cycle` set, every interval from APB edge `only_after` to the next APB edge.
+  task automatic sweep_case(sweep_case_t c, realtime period, inout sweep_count_t count, output int apb_cycles,
+                            input int only_after = -1, input int skip = 0, input bit whole_cycle = 0);
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    realtime     start;
+    realtime     phase;
+    realtime     done;
+    realtime     slots[$];
+    string       places[$];
+    bit          error;
+
+    address = target_of(c.access);
+    prepare_read(c.access);
+    data = writes(c.access) ? ~known[address] & mask_of(address) : 32'h0;
+    repeat (SETTLE_CYCLES) @(posedge clk_apb);
+    start = apb_edge_ahead(c.access == ACCESS_ANGLE_COLLIDE ? COLLIDE_LEAD : 3);
+    run_access(c, period, start, -1, data, 1, phase, error, read_data);
+    done = $realtime - 1ns;
+    apb_cycles = $rtoi((done - start) / (2 * apb_half) + 0.5) + TAIL_CYCLES;
+    #(done + TAIL_CYCLES * 2 * apb_half + 1ns - $realtime);
+    recording = 0;
+    checks++;
+    if (error) fail({"undisturbed access answered with pslverr: ", case_name(c, period)});
+    if (writes(c.access)) begin
+      follow_sweep(address, data);
+    end else begin
+      checks++;
+      if (read_data != known[address]) fail($sformatf("undisturbed read of %04h gives %08h, expected %08h: %s", address,
+                                                     read_data, known[address], case_name(c, period)));
+    end
+
+    // edges as times after the setup edge, those before it kept apart
+    lead_edges.delete();
+    foreach (recorded_time[i]) recorded_time[i] -= start;
+    while (recorded_time.size() > 0 && recorded_time[0] < 0) begin
+      if (recorded_core[0]) lead_edges.push_back(recorded_time[0]);
+      void'(recorded_time.pop_front());
+      void'(recorded_core.pop_front());
+    end
+    for (int i = 0; i + 1 < recorded_time.size(); i++) begin
+      slots.push_back(recorded_time[i] + 0.4 * (recorded_time[i + 1] - recorded_time[i]));
+      places.push_back($sformatf("%.3f ns after %s and %.3f ns before %s", 0.4 * (recorded_time[i + 1] - recorded_time[i]),
+                                 edge_name(i), 0.6 * (recorded_time[i + 1] - recorded_time[i]), edge_name(i + 1)));
+    end
+
+    if (only_after >= 0) begin
+      foreach (recorded_time[i]) begin
+        if (!recorded_core[i] && edge_name(i) == $sformatf("A%0d", only_after)) begin
+          if (!whole_cycle) begin
+            sweep_trial(c, period, slots[i + skip], places[i + skip], phase, count);
+            return;
+          end
+          for (int k = i; k < slots.size(); k++) begin
+            sweep_trial(c, period, slots[k], places[k], phase, count);
+            if (!recorded_core[k + 1]) return;
+          end
+          fail($sformatf("no APB edge after A%0d in the access of %s", only_after, case_name(c, period)));
+          return;
+        end
+      end
+      fail($sformatf("no APB edge A%0d in the access of %s", only_after, case_name(c, period)));
+      return;
+    end
+    foreach (slots[i]) sweep_trial(c, period, slots[i], places[i], phase, count);
+  endtask
+
+  task automatic sweep_trial(sweep_case_t c, realtime period, realtime reset_at, string place, realtime reference_phase,
+                             inout sweep_count_t count);
+    logic [15:0] address;
+    logic [15:0] guard;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    logic [31:0] value;
+    logic [31:0] first_value;
+    logic [31:0] again;
+    logic [31:0] guard_value;
+    realtime     start;
+    realtime     phase;
+    bit          error;
+    bit          first_error;
+    bit          cut;
+    bit          effect;
+    string       faults[$];
+
+    address = target_of(c.access);
+    guard = guard_of(c.access);
+    prepare_read(c.access);
+    previous = known[address];
+    data = writes(c.access) ? ~previous & mask_of(address) : 32'h0;
+    repeat (SETTLE_CYCLES) @(posedge clk_apb);
+    if (c.access == ACCESS_ANGLE_COLLIDE) plan_collision(start);
+    else start = apb_edge_ahead(3);
+    run_access(c, period, start, reset_at, data, 0, phase, error, read_data);
+    cut = error || apb.last_cut;
+    if (absolute_real(phase - reference_phase) > 0.002ns) begin
+      faults.push_back($sformatf("bench fault: core phase %.3f ns, not %.3f ns as in the undisturbed access", phase,
+                                 reference_phase));
+    end
+
+    if (c.core) begin
+      follow_core_reset();
+
+      // an access during the reset ends at once, with pslverr and no effect
+      apb.write(address, 32'h0000_0F0F & mask_of(address), error);
+      if (!error) faults.push_back("a write during the core reset is answered without pslverr");
+      if (apb.last_cycles > 2) faults.push_back($sformatf("a write during the core reset takes %0d cycles", apb.last_cycles));
+      #200ns;
+
+      // An access in the first cycle after the release may still end with pslverr, since the APB side sees the release
+      // through its synchronizer.
+      release_core_and_adc(1, 0);
+      apb.access(0, address, 32'h0, 1, first_value, first_error);
+      repeat (4) @(posedge clk_apb);
+    end else begin
+      if (!cut && error) faults.push_back("the access completes with pslverr");
+      repeat (3) begin
+        @(posedge clk_apb);
+        if (apb_pready || apb_pslverr) faults.push_back("APB completion during the APB reset");
+      end
+
+      // an access in the first cycle after the release waits for the handshake and completes normally
+      @(negedge clk_apb);
+      rst_apb_n = 1'b1;
+      apb.access(0, address, 32'h0, 1, first_value, first_error);
+      if (first_error) faults.push_back("the read in the first cycle after the release is answered with pslverr");
+    end
+
+    apb.read(address, value, error);
+    if (error) faults.push_back("the read after the release is answered with pslverr");
+    apb.read(guard, guard_value, error);
+    if (error) faults.push_back("the read of the neighbouring address is answered with pslverr");
+    #1us;
+    apb.read(address, again, error);
+    if (error) faults.push_back("the second read after the release is answered with pslverr");
+
+    // the target
+    effect = 0;
+    if (writes(c.access)) begin
+      effect = value == data;
+      if (c.core && address < REG_ANGLE) begin
+        if (value != reset_value_of(address)) begin
+          faults.push_back($sformatf("%04h holds %08h after the core reset, not its reset value %08h", address, value,
+                                     reset_value_of(address)));
+        end
+        effect = 0;
+      end else if (value != previous && value != data) begin
+        faults.push_back($sformatf("%04h holds %08h after a write of %08h over %08h", address, value, data, previous));
+      end else if (!cut && value != data) begin
+        faults.push_back($sformatf("%04h holds %08h after a write of %08h that completed before the reset", address, value,
+                                   data));
+      end
+    end else begin
+      if (!cut && read_data != previous) begin
+        faults.push_back($sformatf("a read of %04h that completed before the reset gives %08h, expected %08h", address,
+                                   read_data, previous));
+      end
+      if (value != known[address]) begin
+        faults.push_back($sformatf("%04h holds %08h after the reset, expected %08h", address, value, known[address]));
+      end
+    end
+
+    // no change after the release
+    if (!first_error && first_value != value) begin
+      faults.push_back($sformatf("%04h reads %08h in the first cycle after the release and %08h later", address, first_value,
+                                 value));
+    end
+    if (again != value) faults.push_back($sformatf("%04h reads %08h after the release and %08h 1 us later", address, value, again));
+    if (guard_value != known[guard]) begin
+      faults.push_back($sformatf("%04h, beside the target, holds %08h, expected %08h", guard, guard_value, known[guard]));
+    end
+
+    count.trials++;
+    if (cut) count.cut++;
+    if (cut && effect) count.effect++;
+    checks++;
+    if (faults.size() > 0) begin
+      count.failures++;
+      if (window_run) begin
+        foreach (faults[i]) fail($sformatf("%s, reset %.3f ns after the setup edge A0, %s: %s", case_name(c, period), reset_at,
+                                           place, faults[i]));
+      end else begin
+        errors++;
+        $display("FAIL %s, reset %.3f ns after the setup edge A0, %s: %s", case_name(c, period), reset_at, place, faults[0]);
+        for (int i = 1; i < faults.size(); i++) $display("  and: %s", faults[i]);
+      end
+    end
+
+    if (writes(c.access)) follow_sweep(address, value);
+  endtask
+
+  // every phase class, with a drift of each clock in each APB cycle of the access
+  task automatic sweep_access(bit core, access_kind_t access, realtime period);
+    realtime      step;
+    int           classes;
+    int           apb_cycles;
+    int           drift_cycles;
+    sweep_case_t  c;
+    sweep_count_t count;
+
+    step = phase_step(period);
+    classes = $rtoi(period / step + 0.5);
+    count = '{default: 0};
+    c.core = core;
+    c.access = access;
+    c.drift_step = step;
+    for (int p = 0; p < classes; p++) begin
+      c.phase = (p + 0.5) * step;
+      c.drift = DRIFT_NONE;
+      c.drift_cycle = 0;
+      sweep_case(c, period, count, apb_cycles);
+      for (int drift = DRIFT_CORE; drift <= DRIFT_APB; drift++) begin
+        for (int cycle = 0; cycle < apb_cycles; cycle++) begin
+          c.drift = drift_kind_t'(drift);
+          c.drift_cycle = cycle;
+          sweep_case(c, period, count, drift_cycles);
+        end
+      end
+    end
+    $display("SWEEP %s reset, %s, period %.3f ns: %0d trials, %0d cut, %0d cut with effect, %0d failures",
+             core ? "core" : "apb", ACCESS_NAMES[access], period, count.trials, count.cut, count.effect, count.failures);
+    intent(count.cut > 0 && count.cut < count.trials, $sformatf("%s reset falls both inside and after the %s",
+                                                                core ? "core" : "apb", ACCESS_NAMES[access]));
+  endtask
+
+  task automatic start_sweep();
+    start_up(0);
+    write_palette();
+    angle_write(SWEEP_BIN, 16'h5A5A);
+    angle_write(GUARD_BIN, 16'h3C3C);
+    known[REG_SWEEP_BIN] = 32'h5A5A;
+    known[REG_GUARD_BIN] = 32'h3C3C;
+    known[REG_WIN_LEN_AC] = 800;
+    known[REG_WIN_LEN_S] = 3000;
+    known[REG_TOL_A] = 256;
+    known[REG_TOL_T] = 2;
+    collide_bin = ratio_of(COLLIDE_SUM, palette_diff(COLLIDE_SUM, COLLIDE_RATIO));
+    known[REG_ANGLE + 16'(4 * collide_bin)] = {16'h0, angle_for(collide_bin)};
+    known[REG_ANGLE + 16'(4 * (collide_bin + 1))] = {16'h0, angle_for(collide_bin + 1)};
+  endtask
+
+  // A pulse shape that looks up the same bin at the same core edge after every core reset, and the lag of that lookup.
+  task automatic start_collisions(realtime period, output int noise, output int baseline[3]);
+    noise = adc.noise;
+    baseline = '{adc.baseline_sum, adc.baseline_diff, adc.baseline_ctrl};
+    adc.noise = 0;
+    adc.baseline_sum = 0;
+    adc.baseline_diff = 0;
+    adc.baseline_ctrl = 0;
+    repeat (50) @(posedge clk_adc);
+    calibrate_lookup(period);
+  endtask
+
+  function automatic void end_collisions(int noise, int baseline[3]);
+    adc.noise = noise;
+    adc.baseline_sum = baseline[0];
+    adc.baseline_diff = baseline[1];
+    adc.baseline_ctrl = baseline[2];
+  endfunction
+
+  // every reset and access that the plusargs select, each followed by traffic with every report and counter checked
+  task automatic test_reset_sweep();
+    string        reset_choice;
+    string        access_choice;
+    realtime      period;
+    realtime      step;
+    longint       dut_base[COUNTERS];
+    longint       model_base[COUNTERS];
+    longint       zero[COUNTERS];
+    srp_plan      plan;
+    sample_time_t b;
+    int           received;
+    int           noise;
+    int           baseline[3];
+
+    if (!$value$plusargs("sweep_reset=%s", reset_choice)) reset_choice = "all";
+    if (!$value$plusargs("sweep_access=%s", access_choice)) access_choice = "all";
+    start_sweep();
+    foreach (zero[i]) zero[i] = 0;
+    measure_core_period(period);
+    step = phase_step(period);
+    $display("reset sweep: core period %.3f ns, %0d phase classes of %.3f ns", period, $rtoi(period / step + 0.5), step);
+
+    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
+      if (reset_choice != "all" && reset_choice != (reset_kind == 0 ? "core" : "apb")) continue;
+      for (int access = 0; access < ACCESS_KINDS; access++) begin
+        if (access_choice != "all" && access_choice != ACCESS_NAMES[access]) continue;
+        read_counters(dut_base);
+        model_counters(model_base);
+        if (access == ACCESS_ANGLE_COLLIDE) start_collisions(period, noise, baseline);
+        sweep_access(reset_kind == 0, access_kind_t'(access), period);
+        if (access == ACCESS_ANGLE_COLLIDE) end_collisions(noise, baseline);
+        received = scoreboard.received_ac + scoreboard.received_modes;
+        b = now() + 400;
+        plan = new(model.settings);
+        plan.traffic(b, b + 2400, 900, 24'hF00000);
+        play(plan);
+        drain(b + 2400);
+        if (reset_kind == 0) check_counters(zero, zero);
+        else check_counters(dut_base, model_base);
+        intent(scoreboard.received_ac + scoreboard.received_modes > received, "replies reported after the sweep");
+      end
+    end
+  endtask
+
+  // the APB edge after the setup edge A0 at which an undisturbed access of the case completes
+  task automatic completion_edge(sweep_case_t c, realtime period, output int completion);
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    realtime     start;
+    realtime     phase;
+    bit          error;
+
+    address = target_of(c.access);
+    prepare_read(c.access);
+    data = writes(c.access) ? ~known[address] & mask_of(address) : 32'h0;
+    repeat (SETTLE_CYCLES) @(posedge clk_apb);
+    start = apb_edge_ahead(3);
+    run_access(c, period, start, -1, data, 0, phase, error, read_data);
+    completion = $rtoi(($realtime - 1ns - start) / (2 * apb_half) + 0.5);
+    checks++;
+    if (error) fail({"undisturbed access answered with pslverr: ", case_name(c, period)});
+    if (writes(c.access)) follow_sweep(address, data);
+  endtask
+
+  // The windows of release 1.2 in which an angle write answered without pslverr is lost to a core reset, at a fixed
+  // phase: the reset falls after the APB edge A3, which samples the acknowledge, and before the core edge at which
+  // the macro registers the write, or for a write that a lookup of its bin holds back, one core edge later. The APB
+  // cycle before A3 is stretched by a phase step, so that it holds one more core edge than the others. Clocks near
+  // a ratio of 3:1 do that where their phases drift across each other, and without it 75 MHz has no such window.
+  task automatic test_reset_window();
+    realtime      period;
+    realtime      step;
+    longint       zero[COUNTERS];
+    sweep_case_t  c;
+    sweep_count_t count;
+    sweep_count_t late;
+    access_kind_t late_accesses[2];
+    srp_plan      plan;
+    sample_time_t b;
+    int           apb_cycles;
+    int           completion;
+    int           noise;
+    int           baseline[3];
+
+    window_run = 1;
+    start_sweep();
+    foreach (zero[i]) zero[i] = 0;
+    measure_core_period(period);
+    step = phase_step(period);
+    count = '{default: 0};
+    c.core = 1;
+    c.access = ACCESS_ANGLE_WRITE;
+    c.phase = ($rtoi(period / step + 0.5) > 1 ? 1.5 : 0.5) * step;
+    c.drift = DRIFT_APB;
+    c.drift_cycle = 1;
+    c.drift_step = step;
+    sweep_case(c, period, count, apb_cycles, 3, 0);
+
+    start_collisions(period, noise, baseline);
+    c.access = ACCESS_ANGLE_COLLIDE;
+    sweep_case(c, period, count, apb_cycles, 3, 1);
+    end_collisions(noise, baseline);
+    intent(count.trials == 2, "one core reset in each window");
+
+    // A core reset in the APB cycle after the completion edge, while the acknowledge of the access is still high, and
+    // a write during the reset, which must be refused at once. The core cycle in which the acknowledge falls is
+    // stretched by a phase step. At 13.333 ns that keeps the acknowledge high at the completion edge, and release 1.2
+    // then refuses the write only after the handshake has returned, one cycle late.
+    late = '{default: 0};
+    late_accesses = '{ACCESS_REG_WRITE, ACCESS_ANGLE_WRITE};
+    foreach (late_accesses[k]) begin
+      c.access = late_accesses[k];
+      c.drift = DRIFT_NONE;
+      completion_edge(c, period, completion);
+      c.drift = DRIFT_CORE;
+      c.drift_cycle = completion - 1;
+      sweep_case(c, period, late, apb_cycles, completion, 0, 1);
+    end
+    intent(late.trials >= 8, "core resets in every interval of the APB cycle after the completion");
+
+    b = now() + 400;
+    plan = new(model.settings);
+    plan.traffic(b, b + 1200, 900, 24'hF10000);
+    play(plan);
+    drain(b + 1200);
+    check_counters(zero, zero);
+  endtask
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
 
@@ -726,6 +726,7 @@
 
     // reset values, with the ADC held in reset so that no sample is counted
     start_up(1);
+    apb.timed = 1;
     foreach (addresses[i]) begin
       reg_read(addresses[i], value);
       expect_equal($sformatf("reset value of %04h", addresses[i]), value, resets[i]);
@@ -784,8 +785,9 @@
       expect_equal($sformatf("angle bin %0d", i), value, {16'h0, angle_for(i)});
     end
 
-    // one bin rewritten once for each reply, the write swept across the lookup of its F1.
-    // Noise is off, so that every F1 gives the same ratio.
+    // One bin rewritten once for each reply, the write swept across the lookup of its F1 in steps of three quarters
+    // of a core cycle. The APB and ADC clocks keep fixed phases to each other, so a step near a whole cycle can pass
+    // over the cycle of the lookup itself. Noise is off, so that every F1 gives the same ratio.
     adc.noise = 0;
     release_core_and_adc(0, 1);
     repeat (10) @(posedge clk_adc);
@@ -801,7 +803,7 @@
     bin = model.recent[model.recent.size() - 1].bin;
     for (int k = 1; k < 80; k++) begin
       wait_until(b + 200 + sample_time_t'(61 * k + 6));
-      #(12ns * k);
+      #(k * 1.5 * core_half);
       angle_write(bin, 16'(random.next()));
     end
     drain(b + 200 + 61 * 80);
@@ -818,6 +820,10 @@
     drain(b + 200 + 61 * 12);
     check_counters(dut_base, model_base);
     intent(scoreboard.received_ac == 92, "every F1 lookup reported, with small sums too");
+    apb.timed = 0;
+    $display("longest access from the setup phase: %0d APB cycles to a register, %0d to the angle table",
+             apb.longest_register, apb.longest_angle);
+    intent(apb.longest_register > 0 && apb.longest_angle > 0, "register and angle-table accesses timed");
   endtask
 
   // each reset alone in mid-traffic, and an access on every port in the first cycle after it
@@ -826,6 +832,9 @@
   localparam int SWEEP_BIN = 1000;
   localparam logic [15:0] REG_SWEEP_BIN = REG_ANGLE + 16'(4 * SWEEP_BIN);
 
+  // an angle-table write can be acknowledged three core cycles after it executes, as a read is
+  localparam int ANGLE_WAIT = 3;
+
   // core cycles from the setup phase of an undisturbed write to its completion
   task automatic write_span(logic [15:0] address, logic [31:0] value, output int cycles);
     longint started;
@@ -842,6 +851,13 @@
     apply_setting(address, value);
   endtask
 
+  // Core edges that a sweep covers for a write of this span. Another write can take up to one APB cycle and one
+  // core cycle longer, because its request and its acknowledge meet the other clock at any phase, and the count
+  // of whole edges adds one more.
+  function automatic int sweep_edges(int span);
+    return span + int'($ceil(apb_half / core_half)) + 2;
+  endfunction
+
   // 1 ns before the core edge that lies this many edges after the next one
   task automatic wait_before_core_edge(int edges);
     realtime next_edge;
@@ -989,8 +1005,8 @@
     write_palette();
     angle_write(SWEEP_BIN, 16'h5A5A);
     write_span(REG_SLS_MARGIN, 32, span);
-    sweep_core_reset(REG_EDGE_THRESH, 32'hFFF, 32'd64, span + 3);
-    sweep_core_reset(REG_SWEEP_BIN, 32'hFFFF, 32'h0, span + 3);
+    sweep_core_reset(REG_EDGE_THRESH, 32'hFFF, 32'd64, sweep_edges(span));
+    sweep_core_reset(REG_SWEEP_BIN, 32'hFFFF, 32'h0, sweep_edges(span) + ANGLE_WAIT);
 
     angle_write(500, 16'h1111);
     reg_write(REG_TOL_A, 300);
@@ -1268,6 +1284,83 @@
            "replies of both types reported after short ADC resets");
   endtask
 
+  // rst_apb_n pulses for less than one APB cycle around each core edge of a write, which the master keeps presenting
+  // through the pulse. The write must be taken afresh, complete exactly once without pslverr and read back new.
+  task automatic short_apb_reset(logic [15:0] address, logic [31:0] mask, int span);
+    realtime     delays[3];
+    realtime     widths[3];
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit          write_error;
+    bit          error;
+    int          completions;
+    int          apb_edges;
+    longint      core_edges;
+    int          pulses;
+    int          across;
+    int          unseen;
+    int          covered;
+    bit          passed;
+    string       where;
+
+    // starts 1 ns before the core edge or 2 ns after it, where a short pulse can miss the edges of both clocks
+    delays = '{0ns, 3ns, 0ns};
+    widths = '{5ns, 5ns, 2 * apb_half - 10ns};
+    pulses = 0;
+    across = 0;
+    unseen = 0;
+    covered = 0;
+    passed = 0;
+    apb.read(address, previous, error);
+    for (int k = 0; k < span && !passed; k++) begin
+      foreach (widths[p]) begin
+        written = ~previous & mask;
+        completions = apb.completions;
+        fork
+          apb.access(1, address, written, 0, unused, write_error, 1);
+        join_none
+        @(posedge apb_penable);
+        wait_before_core_edge(k);
+        #(delays[p]);
+
+        // a write that has completed by now ends the sweep
+        if (apb.completions != completions) begin
+          passed = 1;
+        end else begin
+          apb_edges = apb.clock_edges;
+          core_edges = core_cycles;
+          rst_apb_n = 1'b0;
+          #(widths[p]);
+          rst_apb_n = 1'b1;
+          pulses++;
+          if (apb.clock_edges != apb_edges) across++;
+          if (apb.clock_edges == apb_edges && core_cycles == core_edges) unseen++;
+          covered = k + 1;
+        end
+        wait (!apb.busy);
+        repeat (4) @(posedge clk_apb);
+
+        where = $sformatf("a write to %04h kept through an APB reset of %0.0f ns at %0.0f ns from core edge %0d", address,
+                          widths[p] / 1ns, (delays[p] - 1ns) / 1ns, k);
+        expect_equal({"completions of ", where}, apb.completions - completions, 1);
+        expect_equal({"pslverr of ", where}, write_error, 0);
+        apb.read(address, value, error);
+        expect_equal({"pslverr of a read after ", where}, error, 0);
+        checks++;
+        if (value != written) fail($sformatf("%08h read after %s, of %08h over %08h", value, where, written, previous));
+        follow_write(address, value);
+        previous = value;
+        if (passed) break;
+      end
+    end
+    $display("short APB reset in a write to %04h at %0d core edges: %0d pulses, %0d across an APB edge, %0d between edges",
+             address, covered, pulses, across, unseen);
+    intent(passed, "short APB resets up to the completion of the write");
+    intent(across > 0 && unseen > 0, "short APB resets across an APB edge and between edges of both clocks");
+  endtask
+
   task automatic test_reset_apb();
     srp_plan     plan;
     sample_time_t b;
@@ -1276,6 +1369,9 @@
     logic [31:0] value;
     bit          error;
     int          span;
+    sample_time_t quiet;
+    int          peak;
+    bit          sweeping;
 
     start_up(0);
     write_palette();
@@ -1315,10 +1411,34 @@
     drain(b + 3000);
     intent(scoreboard.skipped == 0, "every report checked through an APB reset");
 
+    // The model follows a cut write only after its read-back, while the core acts on it at a moment that the
+    // ports do not show. The sweeps therefore start once the last planned pulse has passed, and the sum amplitude
+    // must then stay below both thresholds, so that no outcome depends on that moment.
+    quiet = b + 3000;
+    foreach (plan.pulses[i]) begin
+      if (time_diff(plan.pulses[i].start + sample_time_t'(plan.pulses[i].width), quiet) > 0) begin
+        quiet = plan.pulses[i].start + sample_time_t'(plan.pulses[i].width);
+      end
+    end
+    wait_until(quiet + 4);
+    peak = 0;
+    sweeping = 1;
+    fork
+      while (sweeping) begin
+        @(posedge clk_adc);
+        #1ns;
+        if (model.frontend.amplitude_sum > peak) peak = model.frontend.amplitude_sum;
+      end
+    join_none
+
     // a threshold and an angle bin written across every core edge of the access
     write_span(REG_SLS_MARGIN, 32, span);
-    sweep_apb_reset(REG_EDGE_THRESH, 32'hFFF, span + 3);
-    sweep_apb_reset(REG_SWEEP_BIN, 32'hFFFF, span + 3);
+    sweep_apb_reset(REG_EDGE_THRESH, 32'hFFF, sweep_edges(span));
+    sweep_apb_reset(REG_SWEEP_BIN, 32'hFFFF, sweep_edges(span) + ANGLE_WAIT);
+    short_apb_reset(REG_EDGE_THRESH, 32'hFFF, sweep_edges(span));
+    short_apb_reset(REG_SWEEP_BIN, 32'hFFFF, sweep_edges(span) + ANGLE_WAIT);
+    sweeping = 0;
+    intent(peak < 64, $sformatf("noise alone while EDGE_THRESH is swept between 64 and 4031, sum amplitude up to %0d", peak));
     reg_write(REG_EDGE_THRESH, 64);
     check_counters(dut_base, model_base);
   endtask
