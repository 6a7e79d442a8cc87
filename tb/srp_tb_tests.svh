  function automatic void single(srp_plan plan, sample_time_t start, int width, int sum, int ratio, bit sign);
    plan.pulses.push_back(make_pulse(start, width, sum, palette_diff(sum, ratio), sum / 4, sign));
  endfunction

  function automatic bit clear_of_pulses(srp_plan plan, sample_time_t t, int margin);
    foreach (plan.pulses[i]) begin
      if (time_diff(t, plan.pulses[i].start) > -margin && time_diff(t, plan.pulses[i].start) < plan.pulses[i].width + margin) return 0;
    end
    return 1;
  endfunction

  function automatic int report_status(srp_report r);
    return r == null ? -1 : int'(r.words[0][11:10]);
  endfunction

  // sustained traffic, which is also the activity for power

  task automatic test_workload();
    srp_plan     plan;
    sample_time_t base;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] dropped;
    realtime     started;
    realtime     first_time;
    realtime     last_time;
    real         rate;

    start_up(0);
    reg_write(REG_WIN_LEN_S, 1200);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);

    base = now() + 200;
    plan = new(model.settings);
    plan.traffic(base, base + 8400, 750, 24'hA00000);
    play(plan);
    $display("workload: %0d windows, %0d pulses, %0d fruit replies, %0d squitters", plan.windows.size(), plan.pulses.size(),
             plan.fruit_count, plan.squitter_count);

    // measured span
    wait_until(base);
    started = $realtime;
    reg_read(REG_CNT_SAMPLES, first_count);
    first_time = (started + $realtime) / 2.0;
    wait_until(base + 8300);
    started = $realtime;
    reg_read(REG_CNT_SAMPLES, last_count);
    last_time = (started + $realtime) / 2.0;

    drain(base + 8400);
    check_counters(dut_base, model_base);
    reg_read(REG_CNT_DROPPED, dropped);
    rate = real'(last_count - first_count) / ((last_time - first_time) / 1ms);
    $display("FIGURE sample_rate_ksps %.1f", rate);
    $display("FIGURE dropped_samples %0d", dropped);
    intent(scoreboard.received_ac >= 4 && scoreboard.received_modes >= 2, "replies of both types reported");
  endtask

  // clk_adc faster than the front end can take

  task automatic test_overload();
    localparam int FIFO_DEPTH = 8;
    localparam int FILL_SAMPLES = 12;
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] dropped;
    logic [31:0] taken_before;
    logic [31:0] dropped_before;
    longint      started;
    real         first_cycle;
    real         last_cycle;
    real         rate;

    adc.model_enabled = 0;
    start_up(0);
    repeat (200) @(posedge clk_apb);
    started = core_cycles;
    reg_read(REG_CNT_SAMPLES, first_count);
    first_cycle = real'(started + core_cycles) / 2.0;
    repeat (15000) @(posedge clk_core);
    started = core_cycles;
    reg_read(REG_CNT_SAMPLES, last_count);
    last_cycle = real'(started + core_cycles) / 2.0;
    rate = real'(last_count - first_count) * 1000.0 / (last_cycle - first_cycle);
    $display("FIGURE frontend_samples_per_kcycle %.2f", rate);

    // with clk_adc stopped, every sample presented is either taken or dropped
    adc_running = 0;
    repeat (40) @(posedge clk_apb);
    reg_read(REG_CNT_SAMPLES, last_count);
    reg_read(REG_CNT_DROPPED, dropped);
    expect_equal("samples taken and dropped with the ADC clock stopped", last_count + dropped, adc.next_time);
    checks++;
    if (dropped == 0) fail("CNT_DROPPED stays 0 with the ADC clock at 26.67 MHz");
    checks++;
    if (rate < 330.0 || rate > 334.0) fail($sformatf("the front end takes %.2f samples per 1000 cycles", rate));

    // At 20 MHz the FIFO settles near empty, and with clk_adc stopped the core drains it. clk_core then stops,
    // so that the ADC side writes into a FIFO that nothing reads and must keep exactly eight samples. Four drops
    // stay within the 3-bit count that carries them to the core.
    adc_half = 25ns;
    adc_running = 1;
    repeat (40) @(posedge clk_adc);
    adc_running = 0;
    #1us;
    reg_read(REG_CNT_SAMPLES, taken_before);
    reg_read(REG_CNT_DROPPED, dropped_before);
    core_running = 0;
    #200ns;
    adc_running = 1;
    repeat (FILL_SAMPLES) @(posedge clk_adc);
    adc_running = 0;
    #200ns;
    core_running = 1;
    #1us;
    reg_read(REG_CNT_SAMPLES, last_count);
    reg_read(REG_CNT_DROPPED, dropped);
    expect_equal("samples taken from the FIFO filled with clk_core stopped", last_count - taken_before, FIFO_DEPTH);
    expect_equal("samples dropped at the FIFO filled with clk_core stopped", dropped - dropped_before, FILL_SAMPLES - FIFO_DEPTH);
    expect_equal("samples taken and dropped after the FIFO was filled", last_count + dropped, adc.next_time);
  endtask

  // Mode A/C matcher cases

  task automatic test_acmatch();
    srp_plan     plan;
    srp_plan     later;
    sample_time_t b;
    sample_time_t t;
    srp_report   r;
    srp_report   other;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    int          pushed[3];
    sample_time_t spi_case[3];
    sample_time_t spi_ring[8];
    srp_plan     ring_plan;
    int          dropped_before;
    int          unsolicited_before;
    int          pushed_full;
    sample_time_t full_f1;
    sample_time_t edge_f1;

    start_up(0);
    reg_write(REG_WIN_LEN_AC, 9000);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);
    dropped_before = model.count_brackets_dropped;
    unsolicited_before = model.count_unsolicited;

    b = now() + 200;
    plan = new(model.settings);
    plan.window(b + 600, 0, b + 700, '0);
    plan.window(b + 9600, 1, b + 9800, '0);
    plan.window(b + 9650, 0, b + 9900, '0);

    // before any window
    plan.ac(b + 100, 12'o1234, 0, 1200, 160, 0);

    // IDENT with its SPI
    plan.ac(b + 800, 12'o1200, 1, 1500, 40, 1);

    // two replies 2.9 us apart
    plan.ac(b + 1400, 12'o2345, 0, 1000, 320, 0);
    plan.ac(b + 1458, 12'o7123, 0, 1800, 470, 1);

    // two replies with SPIs and some fruit
    plan.ac(b + 2100, 12'o7777, 1, 1200, 160, 0);
    plan.ac(b + 2173, 12'o7777, 1, 2000, 40, 1);
    for (int k = 0; k < 12; k++) begin
      t = b + 2050 + sample_time_t'(random.range(0, 650));
      if (clear_of_pulses(plan, t, 14)) single(plan, t, 9, random.range(300, 3000), 320, 0);
    end

    // dense fruit around one reply, so that entries are pushed out
    plan.ac(b + 2700, 12'o7777, 1, 1500, 40, 0);
    for (t = b + 2650; time_diff(b + 3150, t) > 0; t = t + 8) begin
      if (clear_of_pulses(plan, t, 5)) single(plan, t, 3, random.range(300, 3000), 470, 1);
    end

    // code 0020 with IDENT: C2 and SPI are 406 samples apart
    plan.ac(b + 3650, 12'o0020, 1, 1400, 160, 1);

    // code 0000
    plan.ac(b + 4200, 12'o0000, 0, 900, 320, 0);

    // side lobes
    ac_reply(plan.pulses, b + 4800, code_positions(12'o4321), 0, 1300, palette_diff(1300, 160), 1300, 0);

    // nine brackets pending at once
    for (int k = 0; k < 9; k++) plan.ac(b + 5400 + sample_time_t'(40 * k), 12'o0000, 0, 1000 + 50 * k, 320, 0);

    // wide F1
    plan.pulses.push_back(make_pulse(b + 6700, 20, 1600, palette_diff(1600, 160), 400, 0));
    single(plan, b + 6700 + CODE_SPACING * 10, 9, 1600, 160, 0);
    single(plan, b + 6700 + FRAME_SPACING, 9, 1600, 160, 0);

    // F1 without a valid ratio
    plan.pulses.push_back(make_pulse(b + 7300, 9, 1400, 1700, 350, 0));
    single(plan, b + 7300 + FRAME_SPACING, 9, 1400, 320, 0);

    // framing pulses too far apart in amplitude
    single(plan, b + 7900, 9, 500, 160, 0);
    single(plan, b + 7900 + FRAME_SPACING, 9, 1000, 160, 0);

    // an F1 of 300 samples, ended at a width of 255
    plan.pulses.push_back(make_pulse(b + 8400, 300, 1500, palette_diff(1500, 320), 375, 1));
    single(plan, b + 8400 + FRAME_SPACING, 9, 1500, 320, 1);

    // overlapping Mode C and Mode A windows
    plan.ac(b + 10000, 12'o3456, 0, 1700, 470, 0);

    // with AC_EN and then SLS_EN cleared
    plan.ac(b + 11200, 12'o6543, 0, 1700, 160, 0);
    ac_reply(plan.pulses, b + 12300, code_positions(12'o0707), 0, 1300, palette_diff(1300, 40), 1300, 1);

    // code 0020 with IDENT again, with F2 at three phases of a 16-sample boundary
    for (int k = 0; k < 3; k++) begin
      spi_case[k] = b + 13000 + sample_time_t'(600 * k);
      spi_case[k] = spi_case[k] + sample_time_t'((31 + k - int'(spi_case[k][3:0]) - FRAME_SPACING % 16) % 16);
      plan.ac(spi_case[k], 12'o0020, 1, 1400, 160, 1);
    end

    play(plan);

    // a framing pair split by AC_EN at 0, with one pulse discarded meanwhile, forms no bracket.
    // These cases lie beyond the span that the ADC driver plans ahead, so they are played later.
    later = new(model.settings);
    single(later, b + 15000, 9, 1500, 160, 0);
    single(later, b + 15200, 9, 2800, 320, 1);
    single(later, b + 15406, 9, 1500, 160, 0);

    // From here every descriptor is counted since the matcher was enabled, so that the two F1s below land at
    // different entries of the window. The first is the oldest entry of a full window when its F2 arrives, and is
    // pushed out by it. The second lies at the late edge of the time tolerance, with an even time.
    for (int k = 0; k < 19; k++) single(later, b + 15440 + sample_time_t'(20 * k), 5, random.range(2500, 3000), 320, 0);
    full_f1 = b + 16300;
    single(later, full_f1, 9, 1500, 470, 1);
    for (int k = 0; k < MATCH_DEPTH - 1; k++) single(later, full_f1 + sample_time_t'(14 + 8 * k), 3, random.range(300, 600), 40, 0);
    single(later, full_f1 + sample_time_t'(FRAME_SPACING), 9, 1500, 470, 1);
    for (int k = 0; k < 7; k++) single(later, b + 17220 + sample_time_t'(20 * k), 5, random.range(2500, 3000), 320, 0);
    edge_f1 = b + 17600;
    edge_f1 = edge_f1 + sample_time_t'((24 - int'(edge_f1[3:0])) % 16);
    single(later, edge_f1, 9, 1500, 160, 0);
    single(later, edge_f1 + sample_time_t'(FRAME_SPACING - model.settings.tol_t), 9, 1500, 160, 0);

    // Eight brackets in a row after a clear of the ring, so that one of them takes each ring slot. Each F2
    // starts a 16-sample block, so the SPI band that looks for it reaches back into the block before.
    ring_plan = new(model.settings);
    ring_plan.window(b + 19500, 0, b + 19700, '0);
    for (int k = 0; k < 8; k++) begin
      spi_ring[k] = b + 19800 + sample_time_t'(600 * k);
      spi_ring[k] = spi_ring[k] + sample_time_t'((32 - int'(spi_ring[k][3:0]) - FRAME_SPACING % 16) % 16);
      ring_plan.ac(spi_ring[k], 12'o0020, 1, 1400, 160, 1);
    end

    wait_until(b + 2000);
    pushed[0] = model.count_pushed;
    wait_until(b + 2650);
    pushed[1] = model.count_pushed;
    wait_until(b + 3550);
    pushed[2] = model.count_pushed;
    wait_until(b + 10900);
    play(later);
    reg_write(REG_CTRL, 32'h5);
    wait_until(b + 11900);
    reg_write(REG_CTRL, 32'h6);
    wait_until(b + 12900);
    reg_write(REG_CTRL, 32'h7);
    wait_until(b + 15100);
    reg_write(REG_CTRL, 32'h5);
    wait_until(b + 15300);
    reg_write(REG_CTRL, 32'h7);
    wait_until(full_f1 + sample_time_t'(FRAME_SPACING - 5));
    pushed_full = model.count_pushed;
    wait_until(full_f1 + sample_time_t'(FRAME_SPACING + 20));
    pushed_full = model.count_pushed - pushed_full;
    play(ring_plan);
    wait_until(b + 19200);
    reg_write(REG_CTRL, 32'h5);
    wait_until(b + 19400);
    reg_write(REG_CTRL, 32'h7);
    drain(spi_ring[7] + 500);
    check_counters(dut_base, model_base);

    intent(produced_near(b + 100, 3, 0) == null && model.count_unsolicited > unsolicited_before, "reply outside windows is unsolicited");
    r = produced_near(b + 800, 3, 0);
    intent(r != null && r.spi(), "IDENT reply reports its SPI");
    r = produced_near(b + 1400, 3, 0);
    other = produced_near(b + 1458, 3, 0);
    intent(r != null && other != null && r.garbled() != 0 && other.garbled() != 0, "overlapping replies are both garbled");
    intent(produced_near(b + 2100, 3, 0) != null && produced_near(b + 2173, 3, 0) != null && pushed[1] == pushed[0],
           "overlapping replies with fruit are reported with nothing pushed out");
    intent(pushed[2] > pushed[1], "dense fruit pushes entries out");
    intent(produced_near(b + 3650, 3, 0) != null && produced_near(b + 3650 + 87, 3, 0) == null, "code 0020 with IDENT gives no phantom");
    r = produced_near(b + 4200, 3, 0);
    intent(r != null && r.code() == 0, "code 0000 is reported");
    intent(produced_near(b + 4800, 3, 0) == null, "side-lobe reply is not reported");
    intent(model.count_brackets_dropped == dropped_before + 1, "the ninth pending bracket is dropped");
    r = produced_near(b + 6700, 3, 0);
    intent(r != null && r.words[0][5] == 1'b1, "wide F1 is flagged overlapped");
    r = produced_near(b + 7300, 3, 0);
    intent(r != null && r.words[0][6] == 1'b0, "F1 with delta above sum has no valid ratio");
    intent(produced_near(b + 7900, 3, 0) == null, "framing pulses of unlike amplitude are no bracket");
    r = produced_near(b + 8400, 3, 0);
    intent(r != null && r.words[0][5] == 1'b1, "F1 ended at a width of 255 is flagged overlapped");
    r = produced_near(b + 10000, 3, 0);
    intent(r != null && r.kind == REPORT_MODE_C, "reply takes the mode of the earliest accepted window");
    intent(produced_near(b + 11200, 3, 0) == null, "no report while AC_EN is 0");
    r = produced_near(b + 12300, 3, 0);
    intent(r != null && r.words[0][7] == 1'b0, "side-lobe reply is reported unflagged while SLS_EN is 0");
    foreach (spi_case[k]) begin
      intent(produced_near(spi_case[k], 3, 0) != null && produced_near(spi_case[k] + 87, 3, 0) == null,
             $sformatf("code 0020 with IDENT and F2 at %0d modulo 16 gives no phantom", (spi_case[k] + FRAME_SPACING) % 16));
    end
    intent(produced_near(b + 15000, 3, 0) == null && produced_near(b + 15406, 3, 0) == null,
           "framing pulses on either side of AC_EN at 0 are no bracket");
    r = produced_near(full_f1, 0, 0);
    intent(r != null && pushed_full == 1, "F1 taken as the oldest entry of a full window and pushed out by its F2");
    r = produced_near(edge_f1, 0, 0);
    intent(r != null, "F1 at the late edge of the time tolerance");
    foreach (spi_ring[k]) begin
      intent(produced_near(spi_ring[k], 3, 0) != null && produced_near(spi_ring[k] + 87, 3, 0) == null,
             $sformatf("code 0020 with IDENT in ring slot %0d gives no phantom", k));
    end
  endtask

  // Mode S decoder cases, each in a window of its own

  task automatic test_modes();
    srp_plan     plan;
    sample_time_t t[10];
    sample_time_t squitter;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [23:0] address[10];
    logic [23:0] other;
    bit          message[];
    int          none[$];
    int          faint[$];
    int          wrong[$];
    int          superseded_before;
    srp_report   r;

    start_up(0);
    reg_write(REG_WIN_LEN_S, 1200);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);
    superseded_before = model.count_superseded;
    for (int k = 0; k < 10; k++) address[k] = 24'h4840D0 + 24'(k * 24'h010101);

    // three windows that open only after the run hold the first entries of the table, so that the cases
    // below reach its last ones
    for (int k = 0; k < 3; k++) sched.post(sched.make_window(2, 30000, 24'hF0F0F0 + 24'(k)));

    plan = new(model.settings);
    t[0] = now() + 400;
    t[1] = t[0] + 1360;
    t[2] = t[1] + 1360;
    t[3] = t[2] + 2540;
    t[4] = t[3] + 1360;
    t[5] = t[4] + 1360;
    t[6] = t[5] + 1800;
    t[7] = t[6] + 2000;
    t[8] = t[7] + 1500;
    for (int k = 0; k <= 8; k++) begin
      if (k != 6) plan.window(t[k] - 250, 2, t[k] - 100, address[k]);
    end

    // parity good
    plan.modes(t[0], 4, address[0], 1000, 160, 0, none, none);

    // one low-confidence error
    wrong = '{40};
    plan.modes(t[1], 5, address[1], 900, 40, 1, none, wrong);

    // two errors across a 24-bit boundary, in a long message
    wrong = '{22, 25};
    plan.modes(t[2], 20, address[2], 1100, 320, 0, none, wrong);

    // six low-confidence bits in one span, and an error elsewhere
    faint = '{5, 6, 7, 8, 9, 10};
    wrong = '{45};
    plan.modes(t[3], 4, address[3], 1000, 470, 0, faint, wrong);

    // an error of high confidence
    modes_message(message, random_head(5, 56), 56, address[4]);
    message[33] = !message[33];
    modes_reply(plan.pulses, t[4], message, 1200, palette_diff(1200, 160), 0, none, none);

    // a stronger preamble restarts the decoder, and its message has an error near the end
    plan.modes(t[5], 4, address[5], 500, 160, 0, none, none);
    wrong = '{53};
    plan.modes(t[5] + 400, 5, address[5], 1600, 40, 1, none, wrong);

    // a squitter outside every window, 30 us ahead of a windowed reply with two adjacent errors after the squitter ends
    squitter = t[6];
    plan.modes(squitter, 11, 24'h7C1A2B, 400, 160, 0, none, none);
    plan.window(squitter + 350, 2, squitter + 500, address[6]);
    wrong = '{30, 31};
    plan.modes(squitter + 600, 4, address[6], 1500, 320, 1, none, wrong);

    // with MODES_EN cleared
    plan.modes(t[7], 5, address[7], 1000, 40, 0, none, none);

    // two solutions, one for each of two open windows
    other = address[8] ^ bit_syndrome(56, 30) ^ bit_syndrome(56, 12);
    plan.window(t[8] - 240, 2, t[8] - 90, other);
    faint = '{12};
    wrong = '{30};
    plan.modes(t[8], 4, address[8], 1000, 160, 0, faint, wrong);
    play(plan);

    wait_until(t[7] - 300);
    reg_write(REG_CTRL, 32'h3);
    wait_until(t[7] + 1350);
    reg_write(REG_CTRL, 32'h7);
    drain(t[8] + 1300);
    check_counters(dut_base, model_base);

    r = produced_near(t[0], 3, 1);
    intent(report_status(r) == STATUS_GOOD && r.words[0][35:12] == address[0], "clean reply has good parity");
    r = produced_near(t[1], 3, 1);
    intent(report_status(r) == STATUS_REPAIRED && r.words[0][8:6] == 1, "one low-confidence error is repaired");
    r = produced_near(t[2], 3, 1);
    intent(report_status(r) == STATUS_REPAIRED && r.words[0][8:6] == 2 && r.kind == REPORT_MODES_LONG,
           "two errors across a 24-bit boundary are repaired");
    r = produced_near(t[3], 3, 1);
    intent(report_status(r) == STATUS_REPAIRED && r.words[0][9] == 1'b1, "a span of six low-confidence bits is skipped and flagged");
    intent(report_status(produced_near(t[4], 3, 1)) == STATUS_FAILED, "an error of high confidence fails");
    intent(produced_near(t[5], 3, 1) == null && report_status(produced_near(t[5] + 400, 3, 1)) == STATUS_REPAIRED
           && model.count_superseded == superseded_before + 1, "a stronger preamble supersedes the message");
    intent(produced_near(squitter, 3, 1) == null && report_status(produced_near(squitter + 600, 3, 1)) == STATUS_REPAIRED,
           "squitter outside windows leaves the decoder free");
    intent(produced_near(t[7], 3, 1) == null, "no report while MODES_EN is 0");
    intent(report_status(produced_near(t[8], 3, 1)) == STATUS_AMBIGUOUS, "two solutions leave the message ambiguous");
  endtask

  // window intake cases

  task automatic test_windows();
    srp_plan     plan;
    sample_time_t b;
    sample_time_t held_first;
    sample_time_t held_accepted;
    sample_time_t f1;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [23:0] address[4];
    int          none[$];
    int          accepted_before;
    srp_report   r;

    start_up(0);
    reg_write(REG_WIN_LEN_S, 2000);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);
    address = '{24'hA1B2C3, 24'h1C2B3A, 24'h00F00D, 24'h0BEEF0};

    sched.post(sched.make_window(3, 10, 24'h123456));

    b = now() + 300;
    plan = new(model.settings);

    // preamble in the last microsecond of a window, then a window for another address
    plan.window(b + 20, 2, b + 100, address[0]);
    plan.window(b + 2050, 2, b + 2150, address[1]);
    plan.modes(b + 2085, 20, address[0], 1200, 160, 0, none, none);

    // overlapping Mode S windows, a reply for each while both are open
    plan.window(b + 4400, 2, b + 4500, address[2]);
    plan.window(b + 4900, 2, b + 5000, address[3]);
    plan.modes(b + 5050, 4, address[2], 1000, 40, 1, none, none);
    plan.modes(b + 6400, 5, address[3], 1400, 320, 0, none, none);

    // a Mode A reply that starts 20 samples before its window closes
    plan.window(b + 7600, 0, b + 7700, '0);
    plan.ac(b + 8480, 12'o2143, 1, 1500, 470, 1);
    play(plan);

    // fill the table, then hold a Mode A window behind it
    wait_until(b + 9200);
    for (int k = 0; k < 5; k++) sched.post(sched.make_window(1, 150, '0));
    sched.post(sched.make_window(0, 1000, '0));
    while (sched.queued.size() > 1 || !sched_valid) @(posedge clk_core);
    held_first = sched.first_time;
    accepted_before = sched.accepted;
    while (sched.accepted == accepted_before && time_diff(now(), held_first + 950) < 0) @(posedge clk_core);
    if (sched.accepted == accepted_before) begin
      f1 = held_first + 1040;
    end else begin
      held_accepted = adc.core_time();
      f1 = time_diff(held_accepted + 40, held_first + 1040) > 0 ? held_accepted + 40 : held_first + 1040;
    end
    plan = new(model.settings);
    plan.ac(f1, 12'o0404, 0, 1300, 160, 0);
    adc.add_pulses(plan.pulses);
    while (sched.accepted == accepted_before) @(posedge clk_core);
    held_accepted = model.windows[model.windows.size() - 1].accepted_time;
    intent(time_diff(held_accepted, held_first) > 50 && time_diff(held_first + 1750, f1) > 0,
           $sformatf("a window waits behind a full table (%0d samples) and its reply lies in it", time_diff(held_accepted, held_first)));
    drain(f1 + 500);
    check_counters(dut_base, model_base);

    r = produced_near(b + 2085, 3, 1);
    intent(report_status(r) == STATUS_GOOD && r.words[0][35:12] == address[0], "late preamble is judged by its own window");
    r = produced_near(b + 5050, 3, 1);
    intent(report_status(r) == STATUS_GOOD && r.words[0][35:12] == address[2], "first reply in overlapping windows");
    r = produced_near(b + 6400, 3, 1);
    intent(report_status(r) == STATUS_GOOD && r.words[0][35:12] == address[3], "second reply in overlapping windows");
    intent(produced_near(b + 8480, 3, 0) != null, "reply starting at the end of its window");
    intent(produced_near(f1, 3, 0) != null, "reply in the window that waited");
    intent(model.count_rejected == 1, "mode 3 window rejected");
  endtask

  // report port held off while the queue fills

  task automatic test_backpressure();
    srp_plan     plan;
    sample_time_t b;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [23:0] address;
    int          none[$];

    monitor.policy = monitor.READY_HOLD;
    start_up(0);
    reg_write(REG_WIN_LEN_AC, 30000);
    reg_write(REG_WIN_LEN_S, 30000);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);
    address = 24'h3D4E5F;

    b = now() + 300;
    plan = new(model.settings);
    plan.window(b, 0, b + 100, '0);
    plan.window(b + 10, 2, b + 110, address);

    // Mode A replies nearly as fast as eight pending brackets allow, until the queue is full.
    // At 54 samples apart no F2 comes within 26 samples of a later F1.
    for (int k = 0; k < 132; k++) plan.ac(b + 200 + sample_time_t'(54 * k), 12'o0000, 0, random.range(500, 560), plan.pick_ratio(), 0);

    // Mode S replies while it is full, and an F1 behind the backlog with no pulse between it and its F2
    plan.modes(b + 7800, 4, address, 1500, 40, 1, none, none);
    plan.ac(b + 9150, 12'o0000, 0, 900, 160, 0);
    plan.modes(b + 9650, 5, address, 1500, 320, 0, none, none);
    plan.modes(b + 11100, 4, address, 1500, 160, 1, none, none);
    play(plan);

    wait_until(b + 11000);
    foreach (model.modes_reports[i]) model.modes_reports[i].droppable = 1;
    monitor.policy = monitor.READY_RANDOM;
    repeat (3000) @(posedge clk_core);
    monitor.policy = monitor.READY_ALWAYS;
    drain(b + 12400);
    check_counters(dut_base, model_base);
    intent(scoreboard.modes_dropped > 0, "Mode S reports are dropped while the queue is full");
    intent(produced_near(b + 11100, 3, 1) != null, "Mode S report after the port resumes");
    intent(produced_near(b + 9150, 3, 0) != null, "reply right behind a backlog");
    intent(scoreboard.received_ac > 128, "Mode A reports fill the queue");
  endtask

  // registers, angle table and the bin collision

  task automatic test_apb();
    localparam int REGISTERS = 10;
    logic [15:0] addresses[REGISTERS];
    logic [31:0] resets[REGISTERS];
    logic [31:0] masks[REGISTERS];
    logic [15:0] unmapped[8];
    logic [31:0] patterns[4];
    logic [31:0] value;
    longint      values[COUNTERS];
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    bit          error;
    srp_plan     plan;
    sample_time_t b;
    int          bin;

    addresses = '{REG_ID, REG_CTRL, REG_EDGE_THRESH, REG_SLS_MARGIN, REG_PRE_THRESH, REG_TOL_T, REG_TOL_A, REG_WIDE_WIDTH,
                  REG_WIN_LEN_AC, REG_WIN_LEN_S};
    resets = '{32'h53525001, 32'h7, 32'd64, 32'd32, 32'd64, 32'd2, 32'd256, 32'd14, 32'd800, 32'd3000};
    masks = '{32'h0, 32'h7, 32'hFFF, 32'hFFF, 32'hFFF, 32'h7, 32'hFFF, 32'hFF, 32'hFFFF, 32'hFFFF};
    patterns = '{32'hFFFFFFFF, 32'h0, 32'hA5A5A5A5, 32'h5A5A5A5A};
    unmapped = '{16'h0028, 16'h003C, 16'h006C, 16'h0800, 16'h0FFC, 16'h2000, 16'h7FFC, 16'hFFFC};

    // reset values, with the ADC held in reset so that no sample is counted
    start_up(1);
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      expect_equal($sformatf("reset value of %04h", addresses[i]), value, resets[i]);
    end
    read_counters(values);
    foreach (values[i]) expect_equal({"reset value of ", COUNTER_NAMES[i]}, values[i], 0);

    // read-write fields
    foreach (addresses[i]) begin
      if (masks[i] == 0) continue;
      foreach (patterns[k]) begin
        reg_write(addresses[i], patterns[k]);
        reg_read(addresses[i], value);
        expect_equal($sformatf("register %04h after writing %08h", addresses[i], patterns[k]), value, patterns[k] & masks[i]);
      end
      reg_write(addresses[i], resets[i]);
    end

    // read-only registers keep their value and give no error
    apb.write(REG_ID, 32'hFFFFFFFF, error);
    expect_equal("pslverr of a write to ID", error, 0);
    reg_read(REG_ID, value);
    expect_equal("ID after a write", value, 32'h53525001);
    for (int i = 0; i < COUNTERS; i++) begin
      apb.write(REG_CNT_SAMPLES + 16'(4 * i), 32'hFFFFFFFF, error);
      expect_equal({"pslverr of a write to ", COUNTER_NAMES[i]}, error, 0);
    end
    read_counters(values);
    foreach (values[i]) expect_equal({COUNTER_NAMES[i], " after a write"}, values[i], 0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], value, error);
      expect_equal($sformatf("pslverr of a read at %04h", unmapped[i]), error, 1);
      expect_equal($sformatf("read data at %04h", unmapped[i]), value, 0);
      apb.write(unmapped[i], 32'hFFFFFFFF, error);
      expect_equal($sformatf("pslverr of a write at %04h", unmapped[i]), error, 1);
    end
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      expect_equal($sformatf("register %04h after unmapped writes", addresses[i]), value, resets[i]);
    end

    // the low address bits are ignored
    reg_read(REG_ID | 16'h3, value);
    expect_equal("ID read at a byte offset", value, 32'h53525001);
    apb.write(REG_CTRL | 16'h2, 32'h5, error);
    reg_read(REG_CTRL, value);
    expect_equal("CTRL written at a byte offset", value, 32'h5);
    reg_write(REG_CTRL, 32'h7);

    // the whole angle table, read back in part
    for (int i = 0; i < 1024; i++) angle_write(i, angle_for(i));
    for (int i = 0; i < 1024; i += 7) begin
      apb.read(REG_ANGLE + 16'(4 * i), value, error);
      expect_equal($sformatf("angle bin %0d", i), value, {16'h0, angle_for(i)});
    end

    // one bin rewritten once for each reply, the write swept across the lookup of its F1.
    // Noise is off, so that every F1 gives the same ratio.
    adc.noise = 0;
    release_core_and_adc(0, 1);
    repeat (10) @(posedge clk_adc);
    read_counters(dut_base);
    model_counters(model_base);
    reg_write(REG_WIN_LEN_AC, 6000);
    b = now() + 300;
    plan = new(model.settings);
    plan.window(b, 0, b + 100, '0);
    for (int k = 0; k < 80; k++) plan.ac(b + 200 + sample_time_t'(61 * k), 12'o0000, 0, 1000, 160, 0);
    play(plan);
    wait_until(b + 240);
    bin = model.recent[model.recent.size() - 1].bin;
    for (int k = 1; k < 80; k++) begin
      wait_until(b + 200 + sample_time_t'(61 * k + 6));
      #(12ns * k);
      angle_write(bin, 16'(random.next()));
    end
    drain(b + 200 + 61 * 80);

    // sums below 16, which the reciprocal normalizes furthest.
    // Side lobes are off, since the control channel would flag pulses this small.
    reg_write(REG_EDGE_THRESH, 4);
    reg_write(REG_CTRL, 32'h6);
    b = now() + 300;
    plan = new(model.settings);
    plan.window(b, 0, b + 100, '0);
    for (int k = 0; k < 12; k++) plan.ac(b + 200 + sample_time_t'(61 * k), 12'o0000, 0, 4 + k, PALETTE[k % 4], k % 2);
    play(plan);
    drain(b + 200 + 61 * 12);
    check_counters(dut_base, model_base);
    intent(scoreboard.received_ac == 92, "every F1 lookup reported, with small sums too");
  endtask

  // each reset alone in mid-traffic, and an access on every port in the first cycle after it

  // outside the palette, so that no reply looks it up
  localparam int SWEEP_BIN = 1000;
  localparam logic [15:0] REG_SWEEP_BIN = REG_ANGLE + 16'(4 * SWEEP_BIN);

  // core cycles from the setup phase of an undisturbed write to its completion
  task automatic write_span(logic [15:0] address, logic [31:0] value, output int cycles);
    longint started;
    bit error;
    fork
      apb.write(address, value, error);
    join_none
    @(posedge apb_psel);
    started = core_cycles;
    wait (!apb.busy);
    cycles = int'(core_cycles - started);
    #1ns;
    if (error) fail($sformatf("write to %04h answered with pslverr", address));
    apply_setting(address, value);
  endtask

  // 1 ns before the core edge that lies this many edges after the next one
  task automatic wait_before_core_edge(int edges);
    realtime next_edge;
    next_edge = last_core_edge;
    while (next_edge <= $realtime + 1.5ns) next_edge += 2 * core_half;
    next_edge += edges * 2 * core_half;
    #(next_edge - 1ns - $realtime);
  endtask

  function automatic void follow_write(logic [15:0] address, logic [31:0] value);
    if (address >= REG_ANGLE) model.angles.load(int'(address - REG_ANGLE) / 4, value[15:0]);
    else apply_setting(address, value);
  endfunction

  // The write inverts every bit of the target, and rst_apb_n falls before each core edge of the access in turn.
  // The target must then hold the old or the new value whole, and the new one if the write completed.
  task automatic sweep_apb_reset(logic [15:0] address, logic [31:0] mask, int span);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] again;
    bit          write_error;
    bit          cut;
    bit          error;
    int          cut_count;
    int          effect_count;

    cut_count = 0;
    effect_count = 0;
    apb.read(address, previous, error);
    for (int k = 0; k < span; k++) begin
      written = ~previous & mask;
      fork
        apb.write(address, written, write_error);
      join_none
      @(posedge apb_psel);
      wait_before_core_edge(k);
      rst_apb_n = 1'b0;
      wait (!apb.busy);
      #1ns;
      cut = apb.last_cut;
      repeat (3) begin
        @(posedge clk_apb);
        checks++;
        if (apb_pready || apb_pslverr) fail("APB completion during an APB reset");
      end

      @(negedge clk_apb);
      rst_apb_n = 1'b1;
      apb.access(0, address, 32'h0, 1, value, error);
      expect_equal($sformatf("pslverr of a read right after an APB reset at core edge %0d", k), error, 0);
      apb.read(address, again, error);
      expect_equal($sformatf("%04h read again after an APB reset at core edge %0d", address, k), again, value);
      checks++;
      if (value != previous && value != written) begin
        fail($sformatf("%04h holds %08h after a write of %08h over %08h cut by an APB reset at core edge %0d",
                       address, value, written, previous, k));
      end else if (!cut && value != written) begin
        fail($sformatf("%04h holds %08h after a write of %08h that completed before an APB reset", address, value, written));
      end
      if (cut) cut_count++;
      if (cut && value == written) effect_count++;
      follow_write(address, value);
      previous = value;
    end
    $display("APB reset across a write to %04h at %0d core edges: %0d cut, %0d of them with effect", address, span, cut_count,
             effect_count);
    intent(cut_count > 0 && cut_count < span, "the APB reset falls both inside and after the write");
  endtask

  // As above with rst_core_n. No write may act after the core's release, so a register reads its reset value,
  // and the angle bin, which no reset clears, holds the old or the new value whole.
  task automatic sweep_core_reset(logic [15:0] address, logic [31:0] mask, logic [31:0] reset_value, int span);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    bit          keeps;
    bit          write_error;
    bit          completed;
    bit          error;
    int          cut_count;
    int          effect_count;

    cut_count = 0;
    effect_count = 0;
    keeps = address >= REG_ANGLE;
    apb.read(address, previous, error);
    for (int k = 0; k < span; k++) begin
      written = ~previous & mask;
      fork
        apb.write(address, written, write_error);
      join_none
      @(posedge apb_psel);
      wait_before_core_edge(k);
      rst_core_n = 1'b0;
      model.outstanding_optional();
      model.core_reset();
      adc.clear_slots();
      adc.set_time(0);
      wait (!apb.busy);
      #1ns;
      completed = !write_error && !apb.last_cut;

      // a write during the reset ends at once, with pslverr and no effect
      apb.write(address, 32'h0000_0F0F & mask, error);
      expect_equal("pslverr of a write during a core reset", error, 1);
      checks++;
      if (apb.last_cycles > 2) fail($sformatf("write during a core reset took %0d cycles", apb.last_cycles));
      #200ns;

      release_core_and_adc(1, 0);
      repeat (4) @(posedge clk_apb);
      apb.read(address, value, error);
      expect_equal("pslverr of a read after a core reset", error, 0);
      checks++;
      if (!keeps && value != reset_value) begin
        fail($sformatf("%04h holds %08h after a write of %08h cut by a core reset at core edge %0d", address, value, written, k));
      end else if (keeps && value != previous && value != written) begin
        fail($sformatf("%04h holds %08h after a write of %08h over %08h cut by a core reset at core edge %0d",
                       address, value, written, previous, k));
      end else if (keeps && completed && value != written) begin
        fail($sformatf("%04h holds %08h after a write of %08h that completed before a core reset", address, value, written));
      end
      if (!completed) cut_count++;
      if (!completed && value == written) effect_count++;
      if (keeps) model.angles.load(SWEEP_BIN, value[15:0]);
      previous = value;
    end
    $display("core reset across a write to %04h at %0d core edges: %0d cut, %0d of them with effect", address, span, cut_count,
             effect_count);
    intent(cut_count > 0 && cut_count < span, "the core reset falls both inside and after the write");
  endtask

  task automatic test_reset_core();
    srp_plan     plan;
    sample_time_t b;
    longint      zero[COUNTERS];
    logic [31:0] value;
    bit          error;
    bit          cut_error;
    int          span;
    int          none[$];

    start_up(0);
    write_palette();
    angle_write(SWEEP_BIN, 16'h5A5A);
    write_span(REG_SLS_MARGIN, 32, span);
    sweep_core_reset(REG_EDGE_THRESH, 32'hFFF, 32'd64, span + 3);
    sweep_core_reset(REG_SWEEP_BIN, 32'hFFFF, 32'h0, span + 3);

    angle_write(500, 16'h1111);
    reg_write(REG_TOL_A, 300);
    b = now() + 200;
    plan = new(model.settings);

    // a Mode S reply whose four-word report is half taken when the core reset comes
    plan.window(b, 2, b + 100, 24'hB0B0B0);
    plan.modes(b + 150, 4, 24'hB0B0B0, 1200, 160, 0, none, none);
    plan.traffic(b, b + 2400, 900, 24'hB00000);
    play(plan);
    monitor.hold_inside_modes(2);

    // a write whose request has risen but not yet been acknowledged when the core reset comes.
    // The angle table keeps its contents, so the bin shows whether the write took effect.
    wait_until(b + 1600);
    intent(monitor.held_in_report, "a Mode S report is half taken when the core reset comes");
    fork
      apb.write(REG_ANGLE + 16'(4 * 500), 32'h2222, cut_error);
    join_none
    repeat (3) @(posedge clk_apb);
    @(negedge clk_core);
    #3ns;
    rst_core_n = 1'b0;
    model.outstanding_optional();
    model.core_reset();
    adc.clear_slots();
    adc.set_time(0);
    wait (!apb.busy);
    #200ns;
    apb.read(REG_ID, value, error);
    expect_equal("pslverr of an access during a core reset", error, 1);
    checks++;
    if (apb.last_cycles > 2) fail($sformatf("access during a core reset took %0d cycles", apb.last_cycles));
    #800ns;

    // first cycle after the release
    release_core_and_adc(1, 0);
    monitor.policy = monitor.READY_ALWAYS;
    sched.present_now(0, 400, '0);
    fork
      begin
        apb.access(0, REG_ID, 32'h0, 1, value, error);
        checks++;
        if (!error && value != 32'h53525001) fail($sformatf("ID read right after a core reset gives %08h", value));
      end
    join_none
    wait (!sched_valid);
    foreach (zero[i]) zero[i] = 0;

    plan = new(model.settings);
    plan.edges.push_back(400);
    plan.edges.push_back(400 + 800);
    plan.ac(500, 12'o4567, 1, 1500, 320, 1);
    plan.traffic(1100, 3400, 900, 24'hB10000);
    play(plan);
    wait_until(100);
    reg_read(REG_TOL_A, value);
    expect_equal("TOL_A after a core reset", value, 256);
    reg_read(REG_ANGLE + 16'(4 * 500), value);
    checks++;
    if (value != 32'h1111 && value != 32'h2222) fail($sformatf("angle of a write cut by a core reset is %08h", value));
    if (!cut_error) expect_equal("angle of a write completed before a core reset", value, 32'h2222);
    drain(3400);
    check_counters(zero, zero);
    intent(produced_near(500, 3, 0) != null, "window presented in the first cycle after a core reset");
    intent(monitor.partial_dropped == 1, "the report cut by the core reset is dropped by its first-word mark");
  endtask

  // sample time stands still while the ADC is in reset, so the bench continues from the counter
  task automatic enter_adc_reset(output sample_time_t base, output longint dut_base[COUNTERS], output longint model_base[COUNTERS]);
    logic [31:0] again;
    @(negedge clk_core);
    #3ns;
    rst_adc_n = 1'b0;
    model.outstanding_optional();
    model.restart();
    adc.clear_slots();
    #1us;
    read_counters(dut_base);
    reg_read(REG_CNT_SAMPLES, again);
    expect_equal("CNT_SAMPLES during an ADC reset", again, dut_base[0]);
    base = sample_time_t'(dut_base[0]);
    model.set_time(base);
    adc.set_time(base);
    model.count_samples = int'(dut_base[0]);
    model_counters(model_base);
  endtask

  // constant ADC input after a short ADC reset, long enough for the floors and the preamble history to settle
  localparam int SETTLE_SAMPLES = 400;

  function automatic realtime second_adc_edge_after(realtime t);
    realtime edge_time;
    edge_time = last_adc_edge;
    while (edge_time <= t) edge_time += 2 * adc_half;
    return edge_time + 2 * adc_half;
  endfunction

  // A pulse on rst_adc_n shorter than the reset handshake, falling this long after a clk_adc edge.
  // The core acknowledges no sooner than its third edge after the fall and the ADC side sees that two of its own edges
  // later. It holds its level until then and until its release, and the restart lasts two core edges longer, so
  // sched_ready must stay low from the fourth core edge after the fall until the second after the earliest end of the level.
  task automatic short_adc_reset(realtime delay, realtime width);
    realtime fall;
    realtime level_end;
    realtime seen_end;
    int      edges;
    int      after;
    int      low_edges;

    @(posedge clk_adc);
    #(delay);
    rst_adc_n = 1'b0;
    fall = $realtime;
    model.outstanding_optional();
    model.restart();
    adc.clear_slots();
    adc.model_enabled = 0;
    adc.noise = 0;
    #(width);
    rst_adc_n = 1'b1;
    level_end = second_adc_edge_after($realtime);
    seen_end = second_adc_edge_after(fall + 4 * core_half);
    if (seen_end > level_end) level_end = seen_end;

    edges = 0;
    after = 0;
    low_edges = 0;
    while (after < 2) begin
      @(posedge clk_core);
      edges++;
      if ($realtime > level_end) after++;
      if (edges >= 4) begin
        checks++;
        if (sched_ready) fail($sformatf("sched_ready high %0.1f ns after a %0.0f ns ADC reset, before the restart can end",
                                        $realtime - fall, width));
        else low_edges++;
      end
    end
    for (int i = 0; i < 200 && !sched_ready; i++) @(posedge clk_core);
    checks++;
    if (!sched_ready) fail($sformatf("the restart after a %0.0f ns ADC reset does not end", width));
    $display("ADC reset of %0.0f ns: sched_ready low at %0d core edges checked, high again %0.1f ns after the fall", width,
             low_edges, $realtime - fall);
  endtask

  // Which sample comes first after a short pulse is not fixed, so the input stays constant until the front end has
  // settled, clk_adc is stopped, and the bench continues from the counter with the model settled on the same input.
  task automatic resume_after_short_reset(int noise, output longint dut_base[COUNTERS], output longint model_base[COUNTERS]);
    logic [31:0] again;
    sample_time_t base;
    repeat (SETTLE_SAMPLES) @(posedge clk_adc);
    adc_running = 0;
    #1us;
    read_counters(dut_base);
    reg_read(REG_CNT_SAMPLES, again);
    expect_equal("CNT_SAMPLES with clk_adc stopped", again, dut_base[0]);
    repeat (SETTLE_SAMPLES) model.sample(adc.baseline_sum, adc.baseline_diff, adc.baseline_ctrl, 1'b0);
    base = sample_time_t'(dut_base[0]);
    model.set_time(base);
    adc.set_time(base);
    model.count_samples = int'(dut_base[0]);
    model_counters(model_base);
    adc.noise = noise;
    adc.model_enabled = 1;
    adc_running = 1;
  endtask

  task automatic wait_accepted(int count, string what);
    for (int i = 0; i < 2000 && sched.accepted < count; i++) @(posedge clk_core);
    checks++;
    if (sched.accepted < count) fail({what, " is never accepted"});
  endtask

  task automatic test_reset_adc();
    srp_plan     plan;
    sample_time_t b;
    sample_time_t base;
    sample_time_t opened;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [31:0] value;
    bit          error;
    int          accepted_before;
    int          none[$];
    int          noise;
    int          received_ac;
    int          received_modes;

    start_up(0);
    write_palette();
    b = now() + 200;
    plan = new(model.settings);
    plan.traffic(b, b + 2400, 900, 24'hC00000);
    play(plan);

    // a window presented during the reset waits for the restart
    wait_until(b + 1600);
    enter_adc_reset(base, dut_base, model_base);
    accepted_before = sched.accepted;
    sched.post(sched.make_window(0, 300, '0));
    #1us;
    checks++;
    if (sched.accepted != accepted_before) fail("window accepted while the ADC is in reset");

    // first cycle after the release
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    fork
      begin
        apb.access(0, REG_ID, 32'h0, 1, value, error);
        expect_equal("pslverr right after an ADC reset", error, 0);
        expect_equal("ID right after an ADC reset", value, 32'h53525001);
      end
    join_none
    wait_accepted(accepted_before + 1, "window presented during an ADC reset");
    opened = sched.accepted_time + 300;
    plan = new(model.settings);
    plan.edges.push_back(opened);
    plan.edges.push_back(opened + 800);
    plan.ac(opened + 150, 12'o5274, 1, 1400, 320, 0);
    plan.traffic(base + 1300, base + 2400, 900, 24'hC10000);
    play(plan);
    drain(base + 2400);
    check_counters(dut_base, model_base);
    intent(produced_near(opened + 150, 3, 0) != null, "reply in the window presented during an ADC reset");

    // a window presented in the first cycle after the release waits as well
    b = now() + 100;
    plan = new(model.settings);
    plan.traffic(b, b + 1800, 900, 24'hC20000);
    play(plan);
    wait_until(b + 1200);
    enter_adc_reset(base, dut_base, model_base);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    accepted_before = sched.accepted;
    sched.present_now(2, base + 300, 24'h777777);
    wait_accepted(accepted_before + 1, "window presented in the first cycle after an ADC reset");
    opened = sched.accepted_time + 300;
    plan = new(model.settings);
    plan.edges.push_back(opened);
    plan.edges.push_back(opened + sample_time_t'(model.settings.win_len_s));
    plan.modes(opened + 200, 4, 24'h777777, 1300, 160, 0, none, none);
    play(plan);
    drain(opened + 1700);
    check_counters(dut_base, model_base);
    intent(report_status(produced_near(opened + 200, 3, 1)) == STATUS_GOOD,
           "reply in the window presented in the first cycle after an ADC reset");

    // short pulses in mid-traffic, one within a clk_adc period and one across two clk_adc edges
    noise = adc.noise;
    for (int k = 0; k < 2; k++) begin
      b = now() + 100;
      plan = new(model.settings);
      plan.traffic(b, b + 1800, 900, 24'hC30000 + 24'(k * 24'h10000));
      play(plan);
      wait_until(b + 1300);
      if (k == 0) short_adc_reset(30ns, 10ns);
      else short_adc_reset(20ns, 120ns);
      resume_after_short_reset(noise, dut_base, model_base);
    end

    // traffic after the second pulse, with every report and counter checked
    received_ac = scoreboard.received_ac;
    received_modes = scoreboard.received_modes;
    b = now() + 100;
    plan = new(model.settings);
    plan.traffic(b, b + 2400, 900, 24'hC50000);
    play(plan);
    drain(b + 2400);
    check_counters(dut_base, model_base);
    intent(scoreboard.received_ac > received_ac && scoreboard.received_modes > received_modes,
           "replies of both types reported after short ADC resets");
  endtask

  task automatic test_reset_apb();
    srp_plan     plan;
    sample_time_t b;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    logic [31:0] value;
    bit          error;
    int          span;

    start_up(0);
    write_palette();
    angle_write(SWEEP_BIN, 16'h5A5A);
    read_counters(dut_base);
    model_counters(model_base);
    b = now() + 200;
    plan = new(model.settings);
    plan.traffic(b, b + 3000, 900, 24'hD00000);
    play(plan);

    // cut a write in its access phase
    wait_until(b + 1500);
    fork
      apb.write(REG_WIN_LEN_AC, 32'd801, error);
    join_none
    repeat (2) @(posedge clk_apb);
    #7ns;
    rst_apb_n = 1'b0;
    wait (!apb.busy);
    repeat (4) begin
      @(posedge clk_apb);
      checks++;
      if (apb_pready || apb_pslverr) fail("APB completion during an APB reset");
    end

    // first cycle after the release
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb.access(0, REG_ID, 32'h0, 1, value, error);
    expect_equal("pslverr right after an APB reset", error, 0);
    expect_equal("ID right after an APB reset", value, 32'h53525001);
    reg_read(REG_WIN_LEN_AC, value);
    checks++;
    if (value != 800 && value != 801) fail($sformatf("WIN_LEN_AC after a cut write is %0d", value));
    apply_setting(REG_WIN_LEN_AC, value);
    drain(b + 3000);
    intent(scoreboard.skipped == 0, "every report checked through an APB reset");

    // a threshold and an angle bin written across every core edge of the access
    write_span(REG_SLS_MARGIN, 32, span);
    sweep_apb_reset(REG_EDGE_THRESH, 32'hFFF, span + 3);
    sweep_apb_reset(REG_SWEEP_BIN, 32'hFFFF, span + 3);
    reg_write(REG_EDGE_THRESH, 64);
    check_counters(dut_base, model_base);
  endtask

  // The report port is held until the matcher has waited 2^22 samples, in a run of several minutes.
  task automatic test_long_stall();
    // CNT_REPORTS, which still lacks the report that the formatter holds
    localparam bit [COUNTERS-1:0] NOT_YET_WRITTEN = 11'b000_0100_0000;
    srp_plan     plan;
    srp_plan     later;
    sample_time_t b;
    sample_time_t stall;
    sample_time_t progress;
    sample_time_t limit;
    sample_time_t kept_close;
    sample_time_t retire_from;
    sample_time_t rise_time;
    longint      dut_base[COUNTERS];
    longint      model_base[COUNTERS];
    longint      late_cycle;
    int          accepted_before;
    int          brackets_before;
    int          held;
    int          first_window;
    int          longest;
    srp_window   filled;
    srp_window   waited;
    srp_report   r;

    monitor.policy = monitor.READY_HOLD;
    start_up(0);
    reg_write(REG_WIN_LEN_AC, 9000);
    write_palette();
    read_counters(dut_base);
    model_counters(model_base);
    model.hold_port();
    accepted_before = sched.accepted;
    brackets_before = model.count_brackets_dropped;

    // Mode A replies in one window until the queue is full and the matcher waits.
    // At 54 samples apart it waits with seven brackets pending behind the one it decodes.
    b = now() + 300;
    plan = new(model.settings);
    plan.window(b, 0, b + 100, '0);
    for (int k = 0; k < 140; k++) plan.ac(b + sample_time_t'(230 + 54 * k), 12'o0000, 0, random.range(500, 560), plan.pick_ratio(), 0);
    play(plan);
    wait_until(b + 8200);
    intent(model.waiting, "the matcher waits on the full queue");
    held = model.ac_reports.size();
    stall = now();
    progress = model.progress;
    limit = progress + sample_time_t'(STALL_LIMIT);

    // more pulses than the pulse list holds, in two parts because the ADC driver plans 16,384 samples ahead
    plan = new(model.settings);
    later = new(model.settings);
    for (int k = 0; k < 1100; k++) begin
      single(k < 500 ? plan : later, stall + sample_time_t'(1000 + 25 * k), 9, random.range(300, 3000), plan.pick_ratio(), k % 2);
    end

    // windows that close long before the restart, just over 4,096 samples before and just under it
    // (counting from the latest restart), one open across it and one that waits at the full table
    plan.window(stall + 29000, 0, stall + 29100, '0);
    plan.window(stall + 30000, 1, stall + 30100, '0);
    plan.window(stall + 31000, 2, stall + 31100, 24'hE1E2E3);
    plan.window(stall + 32000, 0, stall + 32100, '0);
    plan.window(limit - 13800, 1, limit - 13700, '0);
    plan.window(limit - 12600, 0, limit - 12500, '0);
    plan.window(limit - 1100, 1, limit - 1000, '0);
    plan.window(limit - 1000, 0, limit + 8500, '0);
    kept_close = limit - 3500;
    retire_from = kept_close + sample_time_t'(DISCARD_AGE - WINDOW_MARGIN);
    play(plan);
    wait_until(stall + 13000);
    play(later);

    wait_until(limit - 900);
    expect_equal("windows accepted before the restart", sched.accepted - accepted_before, 8);
    checks++;
    if (!sched_valid || sched_ready) fail("no window waits at a full table before the restart");

    // sched_ready rises once the restart frees the table, not before the pulse detector is 2^22 samples past
    // progress, and no later than 1,100 cycles after the latest restart
    late_cycle = -1;
    while (!sched_ready && (late_cycle < 0 || core_cycles - late_cycle <= 1100)) begin
      @(posedge clk_core);
      if (late_cycle < 0 && time_diff(adc.core_time(), limit + sample_time_t'(RESTART_LATE + 1)) >= 0) late_cycle = core_cycles;
    end
    rise_time = adc.core_time();
    checks++;
    if (!sched_ready) begin
      fail($sformatf("sched_ready still low at sample %0d, with the restart due at %0d", rise_time, limit));
    end else if (time_diff(rise_time, limit - 1) < 0) begin
      fail($sformatf("sched_ready rises at sample %0d, before the pulse detector reaches %0d", rise_time, limit));
    end else begin
      $display("stall restart: progress %0d, sched_ready rises at sample %0d, %0d after progress + 2^22", progress, rise_time,
               time_diff(rise_time, limit));
    end

    // five windows fill the table again, and a sixth waits for the window kept at the restart
    for (int k = 0; k < 6; k++) sched.post_open(1, limit + 10000, '0);

    // replies in the window open across the restart and in the one that waited
    plan = new(model.settings);
    plan.ac(limit + 1500, 12'o2345, 0, 1400, 160, 1);
    plan.ac(limit + 9000, 12'o6012, 1, 1600, 320, 0);
    play(plan);

    // every count of the restart is complete 1,100 cycles after it
    repeat (1100) @(posedge clk_core);
    check_counters(dut_base, model_base, NOT_YET_WRITTEN);

    // the reports handed to the formatter before the restart, and no other
    monitor.policy = monitor.READY_ALWAYS;
    model.release_port();
    wait_until(limit + 1400);
    expect_equal("reports delivered after the restart from before it", scoreboard.received_ac, held);

    while (sched.accepted < accepted_before + 15 && time_diff(now(), limit + 9500) < 0) @(posedge clk_core);
    checks++;
    if (sched.accepted < accepted_before + 15) begin
      fail("the window behind a full table is not accepted after the kept window retires");
    end else begin
      filled = model.windows[model.windows.size() - 2];
      waited = model.windows[model.windows.size() - 1];
      intent(time_diff(filled.accepted_time, retire_from) < 0, "the table is full again before the kept window may retire");
      if (time_diff(waited.accepted_time, retire_from) < 0) begin
        fail($sformatf("a window closed at %0d leaves the table at %0d", kept_close, waited.accepted_time));
      end
      $display("the window kept at the restart leaves the table %0d samples after its close",
               time_diff(waited.accepted_time, kept_close));
    end

    // fresh interrogations once every window from before has retired, each window taken at once
    wait_until(limit + 20000);
    reg_write(REG_WIN_LEN_AC, 800);
    first_window = model.window_count;
    b = limit + 25000;
    plan = new(model.settings);
    plan.traffic(b, b + 6000, 750, 24'hE00000);
    play(plan);
    drain(b + 6000);
    check_counters(dut_base, model_base);
    longest = 0;
    foreach (model.windows[i]) begin
      if (model.windows[i].order >= first_window
          && time_diff(model.windows[i].accepted_time, model.windows[i].open_time - 100) > longest) begin
        longest = time_diff(model.windows[i].accepted_time, model.windows[i].open_time - 100);
      end
    end
    checks++;
    if (longest > 20) fail($sformatf("a window after the restart waited %0d samples for the table", longest));

    intent(model.stall_restarts == 1, "one stall restart");
    intent(model.count_brackets_dropped - brackets_before == 8, "the waiting bracket and seven pending ones dropped");
    intent(model.count_desc_dropped > PULSE_LIST, "the pulse list overflows during the wait");
    intent(model.count_win_discarded == 6, "six closed windows discarded and two kept");
    r = produced_near(limit + 1500, 3, 0);
    intent(r != null && r.kind == REPORT_MODE_C, "reply in the window open across the restart");
    r = produced_near(limit + 9000, 3, 0);
    intent(r != null && r.kind == REPORT_MODE_A, "reply in the window that waited for the restart");
    intent(model.window_count - first_window >= 8, "eight windows after the restart");
  endtask
