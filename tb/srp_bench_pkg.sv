package srp_bench_pkg;

  import srp_model_pkg::*;

  typedef struct {
    sample_time_t start;
    int          width;
    int          sum;
    int          diff;
    int          ctrl;
    bit          sign;
  } pulse_t;

  // own generator, so that a reseeded $urandom leaves the stimulus as it is
  class srp_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  srp_model    model;
  srp_random   random;
  int          errors;
  int          checks;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s", text);
  endfunction

  function automatic void expect_equal(string name, longint got, longint expected);
    checks++;
    if (got != expected) fail($sformatf("%s is %0d, expected %0d", name, got, expected));
  endfunction

  // code positions C1 A1 C2 A2 C4 A4 X B1 D1 B2 D2 B4 D4 for n = 1 to 13
  function automatic logic [13:1] code_positions(logic [11:0] octal);
    logic [13:1] positions;
    positions[1] = octal[3];
    positions[2] = octal[9];
    positions[3] = octal[4];
    positions[4] = octal[10];
    positions[5] = octal[5];
    positions[6] = octal[11];
    positions[7] = 1'b0;
    positions[8] = octal[6];
    positions[9] = octal[0];
    positions[10] = octal[7];
    positions[11] = octal[1];
    positions[12] = octal[8];
    positions[13] = octal[2];
    return positions;
  endfunction

  function automatic pulse_t make_pulse(sample_time_t start, int width, int sum, int diff, int ctrl, bit sign);
    pulse_t p;
    p.start = start;
    p.width = width;
    p.sum = sum;
    p.diff = diff;
    p.ctrl = ctrl;
    p.sign = sign;
    return p;
  endfunction

  function automatic void ac_reply(ref pulse_t pulses[$], input sample_time_t f1, input logic [13:1] positions, input bit ident,
                                   input int sum, input int diff, input int ctrl, input bit sign);
    localparam int WIDTH = 9;
    pulses.push_back(make_pulse(f1, WIDTH, sum, diff, ctrl, sign));
    for (int n = 1; n <= 13; n++) begin
      if (positions[n]) pulses.push_back(make_pulse(f1 + sample_time_t'(CODE_SPACING * n), WIDTH, sum, diff, ctrl, sign));
    end
    pulses.push_back(make_pulse(f1 + sample_time_t'(FRAME_SPACING), WIDTH, sum, diff, ctrl, sign));
    if (ident) pulses.push_back(make_pulse(f1 + sample_time_t'(FRAME_SPACING + SPI_OFFSET), WIDTH, sum, diff, ctrl, sign));
  endfunction

  // the last 24 bits carry the parity of the others xor the address
  function automatic void modes_message(output bit message[], input logic [111:0] head, input int length, input logic [23:0] address);
    logic [23:0] parity;
    message = new[length];
    for (int i = 0; i < length - 24; i++) message[i] = head[111 - i];
    for (int i = length - 24; i < length; i++) message[i] = 0;
    parity = parity_register(message, length) ^ address;
    for (int i = 0; i < 24; i++) message[length - 24 + i] = parity[23 - i];
  endfunction

  function automatic logic [111:0] random_head(int df, int length);
    logic [111:0] head;
    for (int w = 0; w < 4; w++) head[w * 32 +: 32] = random.next();
    head[111:107] = 5'(df);
    if (length == 56) head[55:0] = '0;
    return head;
  endfunction

  // A faint bit has its other chip nearly as strong, so that it demodulates with low confidence.
  // A wrong bit is a faint bit whose other chip is the stronger.
  function automatic void modes_reply(ref pulse_t pulses[$], input sample_time_t c, input bit message[], input int sum,
                                      input int diff, input bit sign, input int faint[$], input int wrong[$]);
    localparam int CHIP = 10;
    int preamble[4];
    bit is_faint;
    bit is_wrong;
    sample_time_t u;
    int strong_chip;
    preamble = '{0, 20, 70, 90};
    foreach (preamble[p]) pulses.push_back(make_pulse(c + sample_time_t'(preamble[p]), CHIP, sum, diff, 0, sign));
    foreach (message[b]) begin
      is_faint = 0;
      is_wrong = 0;
      foreach (faint[k]) if (faint[k] == b) is_faint = 1;
      foreach (wrong[k]) if (wrong[k] == b) is_wrong = 1;
      u = c + sample_time_t'(DATA_OFFSET + BIT_SAMPLES * b);
      strong_chip = (message[b] ^ is_wrong) ? 0 : CHIP;
      pulses.push_back(make_pulse(u + sample_time_t'(strong_chip), CHIP, sum, diff, 0, sign));
      if (is_faint || is_wrong) begin
        pulses.push_back(make_pulse(u + sample_time_t'(CHIP - strong_chip), CHIP, sum * 15 / 16, diff * 15 / 16, 0, sign));
      end
    end
  endfunction

  // ratios in units of 1/512 that the stimulus uses, and the angles written for them
  localparam int PALETTE[4] = '{40, 160, 320, 470};
  localparam int PALETTE_SPREAD = 6;

  function automatic logic [15:0] angle_for(int bin);
    return 16'(bin * 53 - 9000);
  endfunction

  function automatic int palette_diff(int sum, int ratio);
    return sum * ratio / 512;
  endfunction

  typedef struct {
    sample_time_t post;
    int          mode;
    sample_time_t open_time;
    logic [23:0] address;
  } planned_window_t;

  // stimulus planned ahead: windows, pulses, and the spans that fruit keeps away from
  class srp_plan;
    planned_window_t windows[$];
    pulse_t      pulses[$];
    sample_time_t edges[$];
    sample_time_t busy_start[$];
    sample_time_t busy_end[$];
    bit          busy_modes[$];
    settings_t   settings;
    int          fruit_count;
    int          squitter_count;

    function new(settings_t s);
      settings = s;
      fruit_count = 0;
      squitter_count = 0;
    endfunction

    function int length_of(int mode);
      return mode == 2 ? settings.win_len_s : settings.win_len_ac;
    endfunction

    function void window(sample_time_t post, int mode, sample_time_t open_time, logic [23:0] address);
      planned_window_t w;
      w.post = post;
      w.mode = mode;
      w.open_time = open_time;
      w.address = address;
      windows.push_back(w);
      edges.push_back(open_time);
      edges.push_back(open_time + sample_time_t'(length_of(mode)));
    endfunction

    function bit near_edge(sample_time_t t, int margin);
      foreach (edges[i]) if (near(t, edges[i], margin)) return 1;
      return 0;
    endfunction

    function int modes_span(int length);
      return DATA_OFFSET + BIT_SAMPLES * length + 40;
    endfunction

    function bit span_free(sample_time_t first, sample_time_t last);
      foreach (busy_start[i]) begin
        if (time_diff(last, busy_start[i]) >= 0 && time_diff(busy_end[i], first) >= 0) return 0;
      end
      return 1;
    endfunction

    function bit modes_free(sample_time_t c, int length);
      return span_free(c - 20, c + sample_time_t'(modes_span(length)));
    endfunction

    function bit ac_free(sample_time_t f1);
      return span_free(f1 - 20, f1 + sample_time_t'(FRAME_SPACING + SPI_OFFSET + 20));
    endfunction

    // every pulse of a reply stays clear of window edges, since any pulse can become an F1
    function bit ac_fits(sample_time_t f1, logic [11:0] code, bit ident);
      logic [13:1] positions;
      positions = code_positions(code);
      if (near_edge(f1, 12) || near_edge(f1 + sample_time_t'(FRAME_SPACING), 12)) return 0;
      if (ident && near_edge(f1 + sample_time_t'(FRAME_SPACING + SPI_OFFSET), 12)) return 0;
      for (int n = 1; n <= 13; n++) begin
        if (positions[n] && near_edge(f1 + sample_time_t'(CODE_SPACING * n), 12)) return 0;
      end
      return 1;
    endfunction

    function bit pulses_clear(pulse_t candidates[$], int margin);
      foreach (candidates[c]) begin
        foreach (busy_start[i]) begin
          if (time_diff(candidates[c].start, busy_start[i]) >= 0 && time_diff(busy_end[i], candidates[c].start) >= 0
              && i < busy_modes.size() && busy_modes[i]) return 0;
        end
        foreach (pulses[p]) begin
          if (time_diff(candidates[c].start, pulses[p].start) > -(candidates[c].width + margin)
              && time_diff(candidates[c].start, pulses[p].start) < pulses[p].width + margin) return 0;
        end
      end
      return 1;
    endfunction

    function void ac(sample_time_t f1, logic [11:0] code, bit ident, int sum, int ratio, bit sign);
      ac_reply(pulses, f1, code_positions(code), ident, sum, palette_diff(sum, ratio), sum / 4, sign);
    endfunction

    function void modes(sample_time_t c, int df, logic [23:0] address, int sum, int ratio, bit sign,
                        int faint[$], int wrong[$]);
      bit message[];
      int length;
      length = df >= 16 ? 112 : 56;
      modes_message(message, random_head(df, length), length, address);
      modes_reply(pulses, c, message, sum, palette_diff(sum, ratio), sign, faint, wrong);
      busy_start.push_back(c - 20);
      busy_end.push_back(c + sample_time_t'(modes_span(length)));
      busy_modes.push_back(1);
    endfunction

    function int pick_ratio();
      return PALETTE[random.range(0, 3)];
    endfunction

    function logic [11:0] random_code();
      return 12'(random.next());
    endfunction

    // interrogations every period, cycling through Mode A, Mode S, Mode C, Mode A, Mode C, long Mode S, Mode A and Mode C,
    // with squitters and fruit between
    function void traffic(sample_time_t from, sample_time_t finish_time, int period, logic [23:0] address_base);
      sample_time_t post;
      sample_time_t c;
      sample_time_t t;
      int first;
      int df;
      int length;
      int faint[$];
      int wrong[$];
      int position;
      logic [11:0] code;
      bit ident;
      bit placed;

      // windows
      first = windows.size();
      for (post = from; time_diff(finish_time, post + sample_time_t'(period)) >= 0; post = post + sample_time_t'(period)) begin
        case ((windows.size() - first) % 8)
          1, 5: window(post, 2, post + 100, address_base + 24'(windows.size()));
          0, 3, 6: window(post, 0, post + 100, '0);
          default: window(post, 1, post + 100, '0);
        endcase
      end

      // replies, clear of each other, and none in every eighth window
      for (int i = first; i < windows.size(); i++) begin
        if ((i - first) % 8 == 7) continue;
        if (windows[i].mode != 2) begin
          code = random_code();
          ident = windows[i].mode == 0 && random.chance(30);
          placed = 0;
          for (int offset = random.range(30, 60); offset < settings.win_len_ac - 40 && !placed; offset += 20) begin
            t = windows[i].open_time + sample_time_t'(offset);
            if (ac_free(t) && ac_fits(t, code, ident)) placed = 1;
          end
          if (!placed) continue;
          ac(t, code, ident, random.range(400, 2500), pick_ratio(), random.chance(50));
          busy_start.push_back(t - 20);
          busy_end.push_back(t + sample_time_t'(FRAME_SPACING + SPI_OFFSET + 20));
          busy_modes.push_back(0);
          continue;
        end
        df = (i - first) % 8 == 1 ? (random.chance(50) ? 4 : 5) : (random.chance(50) ? 20 : 21);
        length = df >= 16 ? 112 : 56;
        placed = 0;
        for (int offset = 40; offset < settings.win_len_s - 40 && !placed; offset += 20) begin
          c = windows[i].open_time + sample_time_t'(offset);
          if (modes_free(c, length) && !near_edge(c, 12)) placed = 1;
        end
        if (!placed) continue;
        faint.delete();
        wrong.delete();
        if (random.chance(30)) begin
          position = random.range(5, length - 1);
          wrong.push_back(position);
        end
        if (random.chance(20)) begin
          position = random.range(5, length - 30);
          faint.push_back(position);
          faint.push_back(position + random.range(1, 20));
        end
        modes(c, df, windows[i].address, random.range(300, 2000), pick_ratio(), random.chance(50), faint, wrong);
      end

      // squitters, then fruit with every pulse clear of the pulses already planned
      for (t = from + 500; time_diff(finish_time, t) > 0; t = t + 40) begin
        df = random.chance(50) ? 11 : 17;
        length = df >= 16 ? 112 : 56;
        if (!modes_free(t, length) || near_edge(t, 12)) continue;
        faint.delete();
        wrong.delete();
        modes(t, df, 24'(random.next()), random.range(300, 2500), pick_ratio(), random.chance(50), faint, wrong);
        squitter_count++;
        t = t + sample_time_t'(random.range(1500, 3000));
      end
      for (t = from + 300; time_diff(finish_time, t) > 0; t = t + 37) begin
        pulse_t fruit[$];
        code = random_code();
        ident = random.chance(20);
        fruit.delete();
        ac_reply(fruit, t, code_positions(code), ident, 0, 0, 0, 0);
        if (!ac_fits(t, code, ident) || !pulses_clear(fruit, 4)) continue;
        ac(t, code, ident, random.range(300, 3000), pick_ratio(), random.chance(50));
        fruit_count++;
        t = t + sample_time_t'(random.range(300, 700));
      end
    endfunction
  endclass

  // order is kept within each type and free between the types

  class srp_scoreboard;
    int          received_ac;
    int          received_modes;
    int          skipped;
    int          modes_dropped;

    function new();
      received_ac = 0;
      received_modes = 0;
      skipped = 0;
      modes_dropped = 0;
    endfunction

    function bit agrees(srp_report expected, logic [63:0] words[REPORT_WORDS]);
      logic [63:0] mask;
      bit known;
      logic [15:0] values[$];
      logic [15:0] angle;
      bit angle_ok;
      for (int w = 0; w < expected.length; w++) begin
        mask = expected.angle_mask(w);
        if ((words[w] & ~mask) !== (expected.words[w] & ~mask)) return 0;
      end
      if (!expected.has_angle) return 1;
      model.angles.possible(expected.angle_source.bin, expected.angle_source.end_time, known, values);
      if (!known) return 1;
      angle = expected.angle_field(words);
      angle_ok = 0;
      foreach (values[i]) if (values[i] === angle) angle_ok = 1;
      return angle_ok;
    endfunction

    function void receive(logic [63:0] words[REPORT_WORDS], int length);
      srp_report queue[$];
      bit is_ac;
      int found;
      int kind;
      string text;
      kind = word_type(words[0]);
      checks++;
      if (kind == 1 || kind == 2) begin
        is_ac = 1;
        queue = model.ac_reports;
        received_ac++;
      end else if (kind == 3 || kind == 4) begin
        is_ac = 0;
        queue = model.modes_reports;
        received_modes++;
      end else begin
        fail($sformatf("report of unknown type %0d: %016h", kind, words[0]));
        return;
      end

      found = -1;
      foreach (queue[i]) begin
        if (found < 0 && agrees(queue[i], words)) found = i;
      end
      if (found < 0) begin
        text = "";
        for (int w = 0; w < length; w++) text = {text, $sformatf(" %016h", words[w])};
        fail({"unexpected report", text});
        if (queue.size() > 0) $display("  next expected: %s", queue[0].describe());
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (queue[i].droppable) modes_dropped++;
        else if (queue[i].optional) skipped++;
        else fail($sformatf("report missing or out of order: %s", queue[i].describe()));
      end
      if (is_ac) begin
        for (int i = 0; i <= found; i++) void'(model.ac_reports.pop_front());
      end else begin
        for (int i = 0; i <= found; i++) void'(model.modes_reports.pop_front());
      end
    endfunction

    // reports still expected at the end of a run
    function int outstanding();
      int n;
      n = 0;
      foreach (model.ac_reports[i]) if (!model.ac_reports[i].optional) n++;
      foreach (model.modes_reports[i]) if (!model.modes_reports[i].optional && !model.modes_reports[i].droppable) n++;
      return n;
    endfunction

    function void finish();
      foreach (model.ac_reports[i]) begin
        if (!model.ac_reports[i].optional) fail($sformatf("report never sent: %s", model.ac_reports[i].describe()));
      end
      foreach (model.modes_reports[i]) begin
        if (model.modes_reports[i].droppable) modes_dropped++;
        else if (!model.modes_reports[i].optional) fail($sformatf("report never sent: %s", model.modes_reports[i].describe()));
      end
    endfunction
  endclass

  srp_scoreboard scoreboard;

endpackage
