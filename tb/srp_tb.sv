module srp_tb;

  import srp_model_pkg::*;
  import srp_bench_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_EDGE_THRESH = 16'h0008;
  localparam logic [15:0] REG_SLS_MARGIN = 16'h000C;
  localparam logic [15:0] REG_PRE_THRESH = 16'h0010;
  localparam logic [15:0] REG_TOL_T = 16'h0014;
  localparam logic [15:0] REG_TOL_A = 16'h0018;
  localparam logic [15:0] REG_WIDE_WIDTH = 16'h001C;
  localparam logic [15:0] REG_WIN_LEN_AC = 16'h0020;
  localparam logic [15:0] REG_WIN_LEN_S = 16'h0024;
  localparam logic [15:0] REG_CNT_SAMPLES = 16'h0040;
  localparam logic [15:0] REG_CNT_DROPPED = 16'h0044;
  localparam logic [15:0] REG_ANGLE = 16'h1000;

  localparam int COUNTERS = 11;
  localparam string COUNTER_NAMES[COUNTERS] = '{"CNT_SAMPLES", "CNT_DROPPED", "CNT_DESC_DROPPED", "CNT_PUSHED",
                                               "CNT_WIN_REJECTED", "CNT_WIN_DISCARDED", "CNT_REPORTS", "CNT_RPT_DROPPED",
                                               "CNT_BRK_DROPPED", "CNT_SUPERSEDED", "CNT_UNSOLICITED"};

  logic        clk_core;
  logic        clk_adc;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_adc_n;
  logic        rst_apb_n;
  logic [11:0] adc_sum;
  logic [11:0] adc_diff;
  logic [11:0] adc_ctrl;
  logic        adc_sign;
  logic        sched_valid;
  logic [47:0] sched_window;
  logic        sched_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  realtime     core_half;
  realtime     adc_half;
  realtime     apb_half;
  realtime     adc_asserted;
  realtime     adc_released;
  bit          core_running;
  bit          adc_running;
  longint      core_cycles;
  realtime     last_core_edge;
  realtime     last_adc_edge;
  string       test;
  int          seed;

  srp_top dut (
    .clk_core     (clk_core),
    .clk_adc      (clk_adc),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_n),
    .rst_apb_n    (rst_apb_n),
    .adc_sum      (adc_sum),
    .adc_diff     (adc_diff),
    .adc_ctrl     (adc_ctrl),
    .adc_sign     (adc_sign),
    .sched_valid  (sched_valid),
    .sched_window (sched_window),
    .sched_ready  (sched_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  srp_adc_driver adc (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .rst_core_n (rst_core_n),
    .adc_sum    (adc_sum),
    .adc_diff   (adc_diff),
    .adc_ctrl   (adc_ctrl),
    .adc_sign   (adc_sign)
  );

  srp_apb_driver apb (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  srp_sched_driver sched (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sched_valid  (sched_valid),
    .sched_window (sched_window),
    .sched_ready  (sched_ready)
  );

  srp_report_monitor monitor (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  // clocks

  initial begin
    real period;
    clk_core = 1'b0;
    clk_adc = 1'b0;
    clk_apb = 1'b0;
    core_running = 1;
    adc_running = 1;
    core_half = 13.333ns / 2.0;
    adc_half = 25ns;
    apb_half = 20ns;
    if ($value$plusargs("period_ns=%f", period)) core_half = period * 1ns / 2.0;

    // 26.67 MHz, past what the front end can take
    if ($test$plusargs("test=overload")) adc_half = 18.75ns;
    fork
      forever #(core_half) clk_core = core_running ? ~clk_core : 1'b0;
      forever #(adc_half) clk_adc = adc_running ? ~clk_adc : 1'b0;
      forever #(apb_half) clk_apb = ~clk_apb;
    join_none
  end

  always @(posedge clk_core) begin
    core_cycles++;
    last_core_edge = $realtime;
  end

  always @(posedge clk_adc) last_adc_edge = $realtime;

  // the core sees an ADC reset within four of its cycles, and its release no sooner than three cycles after it
  function automatic bit adc_reset_held();
    realtime period;
    period = 2 * core_half;
    if (!rst_adc_n) return $realtime - adc_asserted > 4 * period;
    return $realtime - adc_released < 3 * period && adc_released - adc_asserted > 4 * period;
  endfunction

  // a window presented in this span may wait for the restart after an ADC reset
  function automatic bit adc_reset_recent();
    return !rst_adc_n || $realtime - adc_released < 1us;
  endfunction

  always @(negedge rst_adc_n) adc_asserted = $realtime;
  always @(posedge rst_adc_n) adc_released = $realtime;

  // every run ends well within this, the long stall after 2^22 samples more
  initial begin
    if ($test$plusargs("test=long_stall")) #(10ms + STALL_LIMIT * 50ns);
    else #4ms;
    fail($sformatf("watchdog at %0.0f us in test %s", $realtime / 1us, test));
    finish_run();
  end

  // registers

  function automatic void apply_setting(logic [15:0] address, logic [31:0] value);
    case (address)
      REG_CTRL: begin
        model.settings.sls_en = value[0];
        model.settings.ac_en = value[1];
        model.settings.modes_en = value[2];
      end
      REG_EDGE_THRESH: model.settings.edge_thresh = int'(value[11:0]);
      REG_SLS_MARGIN: model.settings.sls_margin = int'(value[11:0]);
      REG_PRE_THRESH: model.settings.pre_thresh = int'(value[11:0]);
      REG_TOL_T: model.settings.tol_t = int'(value[2:0]);
      REG_TOL_A: model.settings.tol_a = int'(value[11:0]);
      REG_WIDE_WIDTH: model.settings.wide_width = int'(value[7:0]);
      REG_WIN_LEN_AC: model.settings.win_len_ac = int'(value[15:0]);
      REG_WIN_LEN_S: model.settings.win_len_s = int'(value[15:0]);
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    bit error;
    apb.write(address, value, error);
    if (error) fail($sformatf("write to %04h answered with pslverr", address));
    else apply_setting(address, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error;
    apb.read(address, value, error);
    if (error) fail($sformatf("read of %04h answered with pslverr", address));
  endtask

  task automatic angle_write(int bin, logic [15:0] value);
    sample_time_t started;
    bit error;
    started = adc.core_time();
    apb.write(REG_ANGLE + 16'(4 * bin), {16'h0, value}, error);
    if (error) fail($sformatf("angle write to bin %0d answered with pslverr", bin));
    model.angles.write(bin, value, started, adc.next_time);
  endtask

  task automatic write_palette();
    foreach (PALETTE[p]) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int r = PALETTE[p] - PALETTE_SPREAD; r <= PALETTE[p] + PALETTE_SPREAD; r++) begin
          angle_write(sign * 512 + r, angle_for(sign * 512 + r));
        end
      end
    end
  endtask

  // counters

  task automatic read_counters(output longint values[COUNTERS]);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_CNT_SAMPLES + 16'(4 * i), value);
      values[i] = longint'(value);
    end
  endtask

  function automatic void model_counters(output longint values[COUNTERS]);
    values[0] = model.count_samples;
    values[1] = 0;
    values[2] = model.count_desc_dropped;
    values[3] = model.count_pushed;
    values[4] = model.count_rejected;
    values[5] = model.count_win_discarded;
    values[6] = model.count_reports - scoreboard.modes_dropped;
    values[7] = scoreboard.modes_dropped;
    values[8] = model.count_brackets_dropped;
    values[9] = model.count_superseded;
    values[10] = model.count_unsolicited;
  endfunction

  // event counters against the model as changes since a baseline of both, and the sample count as it stands
  task automatic check_counters(longint dut_base[COUNTERS], longint model_base[COUNTERS], bit [COUNTERS-1:0] unchecked = '0);
    longint dut_now[COUNTERS];
    longint model_now[COUNTERS];
    longint samples_before;
    longint samples_after;
    samples_before = model.count_samples;
    read_counters(dut_now);
    samples_after = model.count_samples;
    model_counters(model_now);
    for (int i = 1; i < COUNTERS; i++) begin
      if (!unchecked[i]) expect_equal(COUNTER_NAMES[i], dut_now[i] - dut_base[i], model_now[i] - model_base[i]);
    end
    checks++;
    if (dut_now[0] > samples_after || dut_now[0] < samples_before - 4) begin
      fail($sformatf("CNT_SAMPLES is %0d, while %0d to %0d samples were presented", dut_now[0], samples_before, samples_after));
    end
  endtask

  // resets are released between edges, away from every clock that counts them

  task automatic release_core_and_adc(bit core, bit adc_too);
    @(negedge clk_adc);
    @(negedge clk_core);
    if (core) rst_core_n = 1'b1;
    if (adc_too) rst_adc_n = 1'b1;
  endtask

  task automatic start_up(bit hold_adc);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_apb_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    release_core_and_adc(1, !hold_adc);
    repeat (8) @(posedge clk_apb);
  endtask

  // stimulus

  function automatic sample_time_t now();
    return adc.next_time;
  endfunction

  task automatic wait_until(sample_time_t t);
    while (time_diff(adc.next_time, t) < 0) @(posedge clk_adc);
  endtask

  task automatic play_windows(srp_plan plan);
    planned_window_t ordered[$];
    ordered = plan.windows;
    ordered.sort() with (item.post);
    foreach (ordered[i]) begin
      wait_until(ordered[i].post);
      sched.post_open(ordered[i].mode, ordered[i].open_time, ordered[i].address);
    end
  endtask

  task automatic play(srp_plan plan);
    foreach (plan.pulses[i]) begin
      if (time_diff(plan.pulses[i].start, adc.next_time) < 4) fail($sformatf("pulse at %0d planned too late", plan.pulses[i].start));
    end
    adc.add_pulses(plan.pulses);
    fork
      play_windows(plan);
    join_none
  endtask

  // until every expected report has come, and a little longer to catch extra ones
  task automatic drain(sample_time_t quiet_from);
    wait_until(quiet_from + sample_time_t'(FRAME_SPACING * 2 + 40));
    for (int i = 0; i < 4000 && (scoreboard.outstanding() > 0 || !sched.idle()); i++) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
  endtask

  function automatic srp_report produced_near(sample_time_t t, int tolerance, bit modes);
    foreach (model.produced[i]) begin
      if (near(model.produced[i].reply_time, t, tolerance)
          && ((model.produced[i].kind >= REPORT_MODES_SHORT) == modes)) return model.produced[i];
    end
    return null;
  endfunction

  function automatic void intent(bit condition, string text);
    checks++;
    if (!condition) fail({"stimulus does not reach its case: ", text});
  endfunction

  // model arithmetic against exact figures

  function automatic void self_check();
    int worst;
    int exact;
    int ratio;
    int y;
    bit message[];
    logic [111:0] known;
    logic [23:0] syndrome;

    // the reciprocal stays within 16 bits and within one step of the exact ratio
    worst = 0;
    for (int s = 1; s < 4096; s++) begin
      y = reciprocal(s);
      if (y <= 0 || y > 65535) fail($sformatf("model reciprocal of %0d out of range: %0d", s, y));
      for (int d = 0; d < s; d += (s / 7) + 1) begin
        ratio = ratio_of(s, d);
        exact = (d * 512) / s;
        if (absolute(ratio - exact) > worst) worst = absolute(ratio - exact);
      end
    end
    checks++;
    if (worst > 1) fail($sformatf("model ratio is off by up to %0d from exact division", worst));

    // a DF17 squitter with its true parity, and roll-call replies built for an address
    known = 112'h8D4840D6202CC371C32CE0576098;
    message = new[112];
    for (int i = 0; i < 112; i++) message[i] = known[111 - i];
    syndrome = syndrome_of(message, 112);
    expect_equal("syndrome of a known DF17 squitter", syndrome, 0);
    modes_message(message, {5'd4, 107'h12345678}, 56, 24'hABCDEF);
    expect_equal("syndrome of a DF4 reply", syndrome_of(message, 56), 24'hABCDEF);
    modes_message(message, {5'd20, 107'h5A5A5A5A5A5A5A5A5A}, 112, 24'h3C0FF1);
    expect_equal("syndrome of a DF20 reply", syndrome_of(message, 112), 24'h3C0FF1);

    // single-bit syndromes from the register and from the polynomial agree
    for (int i = 0; i < 112; i += 5) begin
      message = new[112];
      foreach (message[k]) message[k] = 0;
      message[i] = 1;
      expect_equal($sformatf("syndrome of bit %0d", i), syndrome_of(message, 112), bit_syndrome(112, i));
    end
  endfunction

  // end of run

  task automatic finish_run();
    if ($test$plusargs("verbose")) foreach (model.produced[i]) $display("expected %s", model.produced[i].describe());
    scoreboard.finish();
    checks++;
    if (monitor.word_count > 0 && !monitor.reset_in_report) begin
      fail($sformatf("report cut short at the end of the run after %0d words", monitor.word_count));
    end
    foreach (model.notes[i]) fail({"stimulus hazard: ", model.notes[i]});
    $display("reports: %0d Mode A/C, %0d Mode S, %0d optional skipped, %0d Mode S dropped; %0d checks",
             scoreboard.received_ac, scoreboard.received_modes, scoreboard.skipped, scoreboard.modes_dropped, checks);
    if (checks == 0) fail("no checks were made");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  `include "srp_tb_tests.svh"

  initial begin
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_apb_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_cycles = 0;
    last_core_edge = 0;
    last_adc_edge = 0;
    adc_asserted = 0;
    adc_released = 0;
    errors = 0;
    checks = 0;
    if ($value$plusargs("test=%s", test) == 0) test = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    random = new(seed);
    model = new();
    scoreboard = new();
    self_check();
    case (test)
      "workload": test_workload();
      "overload": test_overload();
      "acmatch": test_acmatch();
      "modes": test_modes();
      "windows": test_windows();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "reset_apb": test_reset_apb();
      "long_stall": test_long_stall();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
