package srp_model_pkg;

  localparam int MATCH_DEPTH = 48;
  localparam int BRACKET_RING = 8;
  localparam int FRAME_SPACING = 406;
  localparam int CODE_SPACING = 29;
  localparam int SPI_OFFSET = 87;
  localparam int PREAMBLE_SPAN = 100;
  localparam int DATA_OFFSET = 160;
  localparam int BIT_SAMPLES = 20;
  localparam logic [23:0] MODES_GENERATOR = 24'hFFF409;
  localparam int REPORT_WORDS = 4;

  // a decision taken this close to an estimated window edge depends on timing that the specification leaves free
  localparam int WINDOW_MARGIN = 3;

  // stall restart
  localparam int STALL_LIMIT = 1 << 22;
  localparam int RESTART_LATE = 300;
  localparam int DISCARD_AGE = 4096;
  localparam int RETIRE_REACH = 1024;
  localparam int PULSE_LIST = 1024;
  localparam int QUEUE_WORDS = 256;
  localparam int OUTPUT_WORDS = 2;

  typedef logic [23:0] sample_time_t;

  typedef enum int {
    REPORT_MODE_A = 1,
    REPORT_MODE_C = 2,
    REPORT_MODES_SHORT = 3,
    REPORT_MODES_LONG = 4
  } report_type_t;

  typedef enum int {
    STATUS_GOOD = 0,
    STATUS_REPAIRED = 1,
    STATUS_AMBIGUOUS = 2,
    STATUS_FAILED = 3
  } modes_status_t;

  typedef struct {
    bit          sls_en;
    bit          ac_en;
    bit          modes_en;
    int          edge_thresh;
    int          sls_margin;
    int          pre_thresh;
    int          tol_t;
    int          tol_a;
    int          wide_width;
    int          win_len_ac;
    int          win_len_s;
  } settings_t;

  typedef struct {
    sample_time_t arrival;
    int          amplitude;
    int          width;
    bit          side_lobe;
    bit          ratio_valid;
    bit          overlapped;
    bit          sign;
    int          bin;
    sample_time_t end_time;
  } descriptor_t;

  typedef struct {
    descriptor_t f1;
    sample_time_t f2_time;
    bit          pending;
  } bracket_t;

  typedef struct {
    sample_time_t window_time;
    bit          hit;
    int          mode;
    logic [23:0] address;
  } window_hit_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.sls_en = 1;
    s.ac_en = 1;
    s.modes_en = 1;
    s.edge_thresh = 64;
    s.sls_margin = 32;
    s.pre_thresh = 64;
    s.tol_t = 2;
    s.tol_a = 256;
    s.wide_width = 14;
    s.win_len_ac = 800;
    s.win_len_s = 3000;
    return s;
  endfunction

  function automatic int time_diff(sample_time_t a, sample_time_t b);
    logic [23:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  function automatic bit near(sample_time_t a, sample_time_t b, int tolerance);
    int difference;
    difference = time_diff(a, b);
    return difference >= -tolerance && difference <= tolerance;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // reciprocal and ratio

  function automatic int leading_one(int value);
    for (int p = 11; p > 0; p--) begin
      if (value[p]) return p;
    end
    return 0;
  endfunction

  function automatic int reciprocal(int s);
    int p;
    longint unsigned m;
    longint unsigned y;
    longint unsigned t;
    longint unsigned e;
    p = leading_one(s);
    m = (longint'(s) << (15 - p)) & 64'hFFFF;
    y = 46261 - ((30840 * m) >> 16);
    repeat (2) begin
      t = (m * y) >> 16;
      e = 32768 - t;
      y = (y * e) >> 14;
    end
    return int'(y);
  endfunction

  function automatic int ratio_of(int s, int d);
    longint unsigned product;
    int p;
    p = leading_one(s);
    product = longint'(d) * longint'(reciprocal(s));
    product = product >> (p + 6);
    return product > 511 ? 511 : int'(product);
  endfunction

  // mode s parity

  function automatic logic [23:0] parity_register(const ref bit message[], input int length);
    logic [23:0] r;
    bit feedback;
    r = '0;
    for (int i = 0; i < length - 24; i++) begin
      feedback = r[23] ^ message[i];
      r = r << 1;
      if (feedback) r = r ^ MODES_GENERATOR;
    end
    return r;
  endfunction

  function automatic logic [23:0] syndrome_of(const ref bit message[], input int length);
    logic [23:0] received;
    for (int i = 0; i < 24; i++) received[23 - i] = message[length - 24 + i];
    return parity_register(message, length) ^ received;
  endfunction

  // x^(length-1-i) mod G, by repeated multiplication
  function automatic logic [23:0] bit_syndrome(int length, int i);
    logic [23:0] r;
    bit carry;
    r = 24'h000001;
    for (int k = 0; k < length - 1 - i; k++) begin
      carry = r[23];
      r = r << 1;
      if (carry) r = r ^ MODES_GENERATOR;
    end
    return r;
  endfunction

  // angle table with the history of its writes

  class srp_angle_table;
    bit          written[1024];
    logic [15:0] value[1024];
    logic [15:0] write_value[1024][$];
    sample_time_t write_start[1024][$];
    sample_time_t write_end[1024][$];

    function new();
      foreach (written[i]) written[i] = 0;
    endfunction

    function void load(int bin, logic [15:0] angle);
      written[bin] = 1;
      value[bin] = angle;
      write_value[bin].delete();
      write_start[bin].delete();
      write_end[bin].delete();
    endfunction

    function void write(int bin, logic [15:0] angle, sample_time_t started, sample_time_t ended);
      if (!written[bin]) begin
        load(bin, angle);
        return;
      end
      write_value[bin].push_back(angle);
      write_start[bin].push_back(started);
      write_end[bin].push_back(ended);
    endfunction

    // the lookup follows the end of the pulse by a few samples of pipeline
    function void possible(int bin, sample_time_t lookup, output bit known, output logic [15:0] values[$]);
      localparam int BEFORE = 4;
      localparam int AFTER = 24;
      logic [15:0] current;
      values.delete();
      known = written[bin];
      if (!known) return;
      current = value[bin];
      for (int k = 0; k < write_value[bin].size(); k++) begin
        if (time_diff(write_end[bin][k], lookup - BEFORE) < 0) begin
          current = write_value[bin][k];
        end
      end
      values.push_back(current);
      for (int k = 0; k < write_value[bin].size(); k++) begin
        if (time_diff(write_end[bin][k], lookup - BEFORE) >= 0 && time_diff(write_start[bin][k], lookup + AFTER) <= 0) begin
          values.push_back(write_value[bin][k]);
        end
      end
    endfunction
  endclass

  // expected report

  // bit 63 marks the first word of a report, the type sits below it
  function automatic bit first_word(logic [63:0] word);
    return word[63];
  endfunction

  function automatic int word_type(logic [63:0] word);
    return int'(word[62:60]);
  endfunction

  function automatic int words_of_type(int kind);
    case (kind)
      REPORT_MODE_A, REPORT_MODE_C: return 2;
      REPORT_MODES_SHORT, REPORT_MODES_LONG: return 4;
      default: return 0;
    endcase
  endfunction

  class srp_report;
    report_type_t kind;
    logic [63:0] words[REPORT_WORDS];
    int          length;
    bit          optional;
    bit          droppable;
    bit          has_angle;
    descriptor_t angle_source;
    sample_time_t reply_time;

    function logic [63:0] angle_mask(int word);
      if (!has_angle) return '0;
      if (kind == REPORT_MODE_A || kind == REPORT_MODE_C) return word == 0 ? 64'h0000_0000_00FF_FF00 : '0;
      return word == 3 ? 64'h0000_0000_0000_FFFF : '0;
    endfunction

    function logic [15:0] angle_field(logic [63:0] received[REPORT_WORDS]);
      if (kind == REPORT_MODE_A || kind == REPORT_MODE_C) return received[0][23:8];
      return received[3][15:0];
    endfunction

    // mode a/c fields, position 1 (C1) first and the SPI last
    function logic [13:0] code();
      return words[1][62:49];
    endfunction

    function bit spi();
      return words[1][49];
    endfunction

    function logic [13:0] confident();
      return words[1][48:35];
    endfunction

    function logic [13:0] garbled();
      return words[1][34:21];
    endfunction

    function string describe();
      string text;
      text = $sformatf("type %0d time %0d", int'(kind), reply_time);
      for (int w = 0; w < length; w++) text = {text, $sformatf(" %016h", words[w])};
      return text;
    endfunction
  endclass

  // listening windows as the bench posted them

  class srp_window;
    int          mode;
    logic [23:0] address;
    sample_time_t open_time;
    sample_time_t close_time;
    int          order;
    bit          accepted;
    sample_time_t accepted_time;
  endclass

  // front end

  class srp_frontend;
    int          history1[3];
    int          history2[3];
    int          floor_value[3];
    bit          pulse_open;
    sample_time_t pulse_time;
    int          pulse_width;
    int          peak_sum;
    int          peak_diff;
    int          peak_ctrl;
    bit          peak_sign;
    bit          ratio_active;
    sample_time_t ratio_end;
    int          amplitude_sum;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (history1[c]) begin
        history1[c] = 0;
        history2[c] = 0;
        floor_value[c] = 0;
      end
      pulse_open = 0;
      pulse_width = 0;
      ratio_active = 0;
      amplitude_sum = 0;
    endfunction

    function bit sample(settings_t settings, sample_time_t now, int x[3], bit sign, output descriptor_t d);
      int smoothed[3];
      int amplitude[3];
      int difference;
      bit ended;
      bit forced;
      bit free;
      bit valid_pair;

      // smoothing and floor
      for (int c = 0; c < 3; c++) begin
        smoothed[c] = (x[c] + 2 * history1[c] + history2[c] + 2) >> 2;
        amplitude[c] = smoothed[c] - (floor_value[c] >> 4);
        if (amplitude[c] < 0) amplitude[c] = 0;
        history2[c] = history1[c];
        history1[c] = x[c];
      end
      amplitude_sum = amplitude[0];
      if (amplitude[0] < settings.edge_thresh) begin
        for (int c = 0; c < 3; c++) begin
          difference = 16 * smoothed[c] - floor_value[c];
          floor_value[c] = floor_value[c] + (difference >>> 5);
        end
      end

      // pulse
      ended = 0;
      forced = 0;
      if (amplitude[0] >= settings.edge_thresh) begin
        if (!pulse_open) begin
          pulse_open = 1;
          pulse_time = now;
          pulse_width = 1;
          peak_sum = amplitude[0];
          peak_diff = amplitude[1];
          peak_ctrl = amplitude[2];
          peak_sign = sign;
        end else begin
          pulse_width++;
          if (amplitude[0] > peak_sum) begin
            peak_sum = amplitude[0];
            peak_diff = amplitude[1];
            peak_ctrl = amplitude[2];
            peak_sign = sign;
          end
        end
        if (pulse_width == 255) begin
          ended = 1;
          forced = 1;
        end
      end else if (pulse_open) begin
        ended = 1;
      end
      if (!ended) return 0;
      pulse_open = 0;

      // descriptor
      d.arrival = pulse_time;
      d.amplitude = peak_sum;
      d.width = pulse_width;
      d.side_lobe = settings.sls_en && (peak_ctrl + settings.sls_margin > peak_sum);
      d.overlapped = forced || pulse_width > settings.wide_width;
      d.sign = peak_sign;
      d.end_time = now;
      valid_pair = peak_sum > 0 && peak_diff < peak_sum;
      free = !(ratio_active && time_diff(now, ratio_end) >= 1 && time_diff(now, ratio_end) <= 5);
      if (free && valid_pair) begin
        ratio_active = 1;
        ratio_end = now;
      end
      d.ratio_valid = free && valid_pair;
      d.bin = d.ratio_valid ? {peak_sign, 9'(ratio_of(peak_sum, peak_diff))} : 0;
      return 1;
    endfunction
  endclass

  // the block as seen from its ports

  class srp_model;
    settings_t   settings;
    srp_angle_table angles;
    srp_frontend frontend;
    srp_window   windows[$];
    int          window_count;

    sample_time_t now;
    bit          running;

    // matcher
    descriptor_t entries[$];
    bit          claimed[$];
    bracket_t    ring[$];
    sample_time_t progress;

    // wait on the report queue, with the descriptors that the pulse list holds meanwhile
    int          ac_room;
    bit          waiting;
    descriptor_t unread[$];
    int          stall_restarts;
    sample_time_t restart_time;

    // mode s decoder
    int          history[$];
    descriptor_t recent[$];
    bit          busy;
    sample_time_t message_time;
    int          message_strength;
    int          message_length;
    int          message_bits;
    bit          message[];
    int          confidence[];
    bit          message_angle;
    descriptor_t message_source;

    // counters since the last core reset
    int          count_pushed;
    int          count_brackets_dropped;
    int          count_unsolicited;
    int          count_superseded;
    int          count_rejected;
    int          count_desc_dropped;
    int          count_win_discarded;
    int          count_reports;
    int          count_samples;

    srp_report   ac_reports[$];
    srp_report   modes_reports[$];
    srp_report   produced[$];
    int          hazards;
    string       notes[$];

    function new();
      settings = default_settings();
      angles = new();
      frontend = new();
      core_reset();
    endfunction

    function void core_reset();
      now = '0;
      windows.delete();
      window_count = 0;
      restart();
      count_pushed = 0;
      count_brackets_dropped = 0;
      count_unsolicited = 0;
      count_superseded = 0;
      count_rejected = 0;
      count_desc_dropped = 0;
      count_win_discarded = 0;
      count_reports = 0;
      count_samples = 0;
      ac_room = -1;
      stall_restarts = 0;
      settings = default_settings();
    endfunction

    // the signal path starts afresh, as after an adc reset
    function void restart();
      frontend.clear();
      entries.delete();
      claimed.delete();
      ring.delete();
      history.delete();
      recent.delete();
      busy = 0;
      message_bits = 0;
      message_length = 0;
      windows.delete();
      waiting = 0;
      unread.delete();
      progress = now;
    endfunction

    function void set_time(sample_time_t base);
      now = base;
    endfunction

    function void hazard(string text);
      hazards++;
      notes.push_back(text);
    endfunction

    // windows

    function srp_window add_window(logic [47:0] window, sample_time_t first_time);
      srp_window w;
      int mode;
      mode = int'(window[47:46]);
      if (mode == 3) begin
        count_rejected++;
        return null;
      end
      w = new();
      w.mode = mode;
      w.address = window[23:0];
      w.open_time = first_time + sample_time_t'(window[45:24]);
      w.close_time = w.open_time + sample_time_t'(mode == 2 ? settings.win_len_s : settings.win_len_ac);
      w.order = window_count++;
      w.accepted = 0;
      windows.push_back(w);
      return w;
    endfunction

    function void accept_window(srp_window w, sample_time_t at);
      if (w == null) return;
      w.accepted = 1;
      w.accepted_time = at;
    endfunction

    // a window that waited out an adc reset counts its start from its acceptance, any other from its first presentation
    function srp_window take_window(logic [47:0] window, sample_time_t presented, sample_time_t accepted, bit waited_for_adc);
      srp_window w;
      w = add_window(window, waited_for_adc ? accepted : presented);
      accept_window(w, accepted);
      return w;
    endfunction

    // window membership, with a hazard where the answer rests on free timing
    function bit window_holds(srp_window w, sample_time_t t, sample_time_t judged);
      int to_open;
      int to_close;
      bit held;
      to_open = time_diff(t, w.open_time);
      to_close = time_diff(w.close_time, t);
      held = to_open >= 0 && to_close > 0;
      if (absolute(to_open) <= WINDOW_MARGIN || absolute(to_close) <= WINDOW_MARGIN) begin
        hazard($sformatf("reply at %0d lies within %0d samples of the edge of window %0d (%0d to %0d)", t, WINDOW_MARGIN, w.order, w.open_time, w.close_time));
      end
      if (held && (!w.accepted || time_diff(judged, w.accepted_time) < WINDOW_MARGIN)) begin
        hazard($sformatf("reply at %0d is judged at %0d before window %0d is surely accepted", t, judged, w.order));
        return 0;
      end
      return held;
    endfunction

    // samples

    function void sample(int sum, int diff, int ctrl, bit sign);
      int x[3];
      descriptor_t d;
      bit written;
      x[0] = sum;
      x[1] = diff;
      x[2] = ctrl;
      written = frontend.sample(settings, now, x, sign, d);
      if (written) begin
        recent.push_back(d);
        if (recent.size() > 5) void'(recent.pop_front());
        if (stall_restarts > 0 && time_diff(d.arrival, restart_time) > -20 && time_diff(d.arrival, restart_time) <= RESTART_LATE + 20) begin
          hazard($sformatf("pulse at %0d arrives near the stall restart at %0d", d.arrival, restart_time));
        end
        if (waiting) list_descriptor(d);
        else matcher_descriptor(d);
      end
      decoder_sample(frontend.amplitude_sum, written);
      if (!waiting) matcher_idle();
      if (waiting) stall_check();
      now = now + 1;
      count_samples++;
    endfunction

    // report port held low from an empty block: the queue and the output buffer take 129 Mode A/C reports,
    // the formatter's input register one more, and the matcher's output register one more before it waits
    function void hold_port();
      ac_room = (QUEUE_WORDS + OUTPUT_WORDS) / 2 + 2;
    endfunction

    function void release_port();
      ac_room = -1;
      if (waiting) hazard("the report port is released while the matcher waits, which the model does not follow");
    endfunction

    // descriptors behind a waiting matcher, until the list is full
    function void list_descriptor(descriptor_t d);
      if (unread.size() == PULSE_LIST) count_desc_dropped++;
      else unread.push_back(d);
    endfunction

    // the pulse detector's time is held at the arrival of a pulse in progress
    function void stall_check();
      sample_time_t detector;
      detector = frontend.pulse_open ? frontend.pulse_time : now + 1;
      if (time_diff(detector, progress) >= STALL_LIMIT) stall_restart(detector);
    endfunction

    function void stall_restart(sample_time_t at);
      restart_time = at;
      stall_restarts++;
      if (frontend.pulse_open || (recent.size() > 0 && time_diff(at, recent[recent.size() - 1].end_time) < 20)) begin
        hazard($sformatf("pulse near the stall restart at %0d", at));
      end

      // the waiting bracket and every pending one
      count_brackets_dropped += 1 + pending_count();
      count_desc_dropped += unread.size();
      for (int w = windows.size() - 1; w >= 0; w--) begin
        if (discarded_at_stall(windows[w], at)) begin
          windows.delete(w);
          count_win_discarded++;
        end
      end

      entries.delete();
      claimed.delete();
      ring.delete();
      unread.delete();
      waiting = 0;
      progress = at;
    endfunction

    // A window closed 4,096 samples before the restart is discarded if the table still holds it, which it does while
    // the matcher has not passed every descriptor up to 1,024 samples after the close. The restart may come up to
    // 300 samples late.
    function bit discarded_at_stall(srp_window w, sample_time_t at);
      int age;
      int reach;
      age = time_diff(at, w.close_time);
      if (!w.accepted || age < DISCARD_AGE - RESTART_LATE - WINDOW_MARGIN) return 0;
      if (time_diff(at, w.accepted_time) < WINDOW_MARGIN) hazard($sformatf("window %0d is accepted as the stall restart comes", w.order));
      if (age < DISCARD_AGE + WINDOW_MARGIN) hazard($sformatf("window %0d closes %0d samples before the stall restart", w.order, age));
      if (age < DISCARD_AGE) return 0;
      if (w.mode == 2 && busy && time_diff(message_time, w.open_time) >= 0 && time_diff(w.close_time, message_time) > 0) return 0;
      if (unread.size() == 0) begin
        hazard($sformatf("window %0d at a stall restart with no descriptor waiting", w.order));
        return 0;
      end
      reach = time_diff(w.close_time + sample_time_t'(RETIRE_REACH), unread[0].arrival);
      if (reach < WINDOW_MARGIN && time_diff(w.close_time + sample_time_t'(RETIRE_REACH), progress) >= -WINDOW_MARGIN) begin
        hazard($sformatf("window %0d may or may not have retired before the stall restart", w.order));
      end
      return reach >= 0;
    endfunction

    // matcher

    function int pending_count();
      int n;
      n = 0;
      foreach (ring[i]) if (ring[i].pending) n++;
      return n;
    endfunction

    function int oldest_pending();
      foreach (ring[i]) if (ring[i].pending) return i;
      return -1;
    endfunction

    function void matcher_descriptor(descriptor_t d);
      int index;
      int candidate;
      bit blocked;
      bit became_f2;
      bit keep;
      bracket_t b;

      if (!settings.ac_en) begin
        entries.delete();
        claimed.delete();
        ring.delete();
        return;
      end

      // decode
      index = oldest_pending();
      while (index >= 0 && time_diff(d.arrival, ring[index].f2_time + sample_time_t'(FRAME_SPACING + settings.tol_t)) > 0) begin
        decode(index, d.arrival);
        if (waiting) begin
          unread.push_back(d);
          return;
        end
        index = oldest_pending();
      end

      // retire
      while (entries.size() > 0) begin
        keep = time_diff(d.arrival, entries[0].arrival) <= FRAME_SPACING + settings.tol_t;
        foreach (ring[i]) begin
          if (ring[i].pending && time_diff(entries[0].arrival, ring[i].f1.arrival + sample_time_t'(CODE_SPACING - settings.tol_t)) >= 0) keep = 1;
        end
        if (keep) break;
        void'(entries.pop_front());
        void'(claimed.pop_front());
      end

      // pick
      became_f2 = 0;
      blocked = d.side_lobe;
      foreach (ring[i]) begin
        if (near(d.arrival, ring[i].f2_time + sample_time_t'(SPI_OFFSET), settings.tol_t)) blocked = 1;
      end
      candidate = -1;
      if (!blocked) begin
        foreach (entries[i]) begin
          if (candidate < 0 && !claimed[i] && !entries[i].side_lobe
              && near(entries[i].arrival, d.arrival - sample_time_t'(FRAME_SPACING), settings.tol_t)
              && absolute(entries[i].amplitude - d.amplitude) <= settings.tol_a) begin
            candidate = i;
          end
        end
      end
      if (candidate >= 0) begin
        if (pending_count() == BRACKET_RING) begin
          count_brackets_dropped++;
        end else begin
          claimed[candidate] = 1;
          became_f2 = 1;
          if (ring.size() == BRACKET_RING) begin
            index = 0;
            while (ring[index].pending) index++;
            ring.delete(index);
          end
          b.f1 = entries[candidate];
          b.f2_time = d.arrival;
          b.pending = 1;
          ring.push_back(b);
        end
      end

      // insert
      if (entries.size() == MATCH_DEPTH) begin
        void'(entries.pop_front());
        void'(claimed.pop_front());
        count_pushed++;
      end
      entries.push_back(d);
      claimed.push_back(became_f2);
      progress = d.arrival;
    endfunction

    // pending brackets whose span has passed, with no pulse open that could still reach it
    function void matcher_idle();
      sample_time_t earliest;
      int index;
      if (!settings.ac_en) return;
      earliest = frontend.pulse_open ? frontend.pulse_time : now + 1;
      index = oldest_pending();
      while (index >= 0 && time_diff(earliest, ring[index].f2_time + sample_time_t'(FRAME_SPACING + settings.tol_t)) > 0) begin
        decode(index, now);
        if (waiting) return;
        index = oldest_pending();
      end
    endfunction

    function void decode(int index, sample_time_t judged);
      bracket_t b;
      logic [13:0] code;
      logic [13:0] confident;
      logic [13:0] garbled;
      int positions[14];
      sample_time_t t;
      srp_report report;
      srp_window chosen;

      b = ring[index];
      ring[index].pending = 0;
      for (int n = 1; n <= 13; n++) positions[n - 1] = n;
      positions[13] = 17;
      foreach (positions[p]) begin
        t = b.f1.arrival + sample_time_t'(CODE_SPACING * positions[p]);
        code[13 - p] = 0;
        confident[13 - p] = 0;
        garbled[13 - p] = 0;
        foreach (entries[i]) begin
          if (near(entries[i].arrival, t, settings.tol_t)) begin
            code[13 - p] = 1;
            if (absolute(entries[i].amplitude - b.f1.amplitude) <= settings.tol_a) confident[13 - p] = 1;
          end
        end
        if (!code[13 - p]) confident[13 - p] = 1;
        foreach (ring[o]) begin
          if (o != index) begin
            for (int k = 0; k <= 17; k++) begin
              if ((k <= 14 || k == 17) && near(t, ring[o].f1.arrival + sample_time_t'(CODE_SPACING * k), settings.tol_t)) garbled[13 - p] = 1;
            end
          end
        end
      end

      // judged by the time of f1
      chosen = null;
      foreach (windows[w]) begin
        if (windows[w].mode != 2 && window_holds(windows[w], b.f1.arrival, judged)) begin
          if (chosen == null) chosen = windows[w];
        end
      end
      if (chosen == null) begin
        count_unsolicited++;
        return;
      end

      // the matcher waits while the formatter holds a report that the queue cannot take
      if (ac_room == 0) begin
        waiting = 1;
        return;
      end
      if (ac_room > 0) ac_room--;

      report = new();
      report.kind = chosen.mode == 0 ? REPORT_MODE_A : REPORT_MODE_C;
      report.length = 2;
      report.words[0] = {1'b1, 3'(report.kind), b.f1.arrival, 12'(b.f1.amplitude), 16'h0, b.f1.side_lobe, b.f1.ratio_valid,
                         b.f1.overlapped, b.f1.sign, 4'h0};
      report.words[1] = {1'b0, code, confident, garbled, 21'h0};
      report.words[2] = '0;
      report.words[3] = '0;
      report.has_angle = b.f1.ratio_valid;
      report.angle_source = b.f1;
      report.reply_time = b.f1.arrival;
      report.optional = 0;
      report.droppable = 0;
      ac_reports.push_back(report);
      produced.push_back(report);
      count_reports++;
    endfunction

    // mode s decoder

    function int history_at(sample_time_t t);
      int back;
      back = time_diff(now, t);
      if (back < 0 || back >= history.size()) return 0;
      return history[history.size() - 1 - back];
    endfunction

    function bit preamble(output int strength);
      sample_time_t c;
      int pulses[4];
      int value;
      pulses = '{0, 20, 70, 90};
      c = now - sample_time_t'(PREAMBLE_SPAN - 1);
      strength = 1 << 30;
      foreach (pulses[p]) begin
        for (int k = 2; k <= 7; k++) begin
          value = history_at(c + sample_time_t'(pulses[p] + k));
          if (value < strength) strength = value;
        end
      end
      if (strength < settings.pre_thresh || strength == 0) return 0;
      for (int q = 12; q <= 67; q++) begin
        if (q <= 17 || q >= 32) begin
          if (history_at(c + sample_time_t'(q)) >= (strength >> 1)) return 0;
        end
      end
      return 1;
    endfunction

    // of the last four descriptors, skipping the newest when asked, the most recent near c
    function bit first_pulse(sample_time_t c, int skip, output descriptor_t source);
      int last;
      last = recent.size() - 1 - skip;
      for (int i = last; i >= 0 && i > last - 4; i--) begin
        if (near(recent[i].arrival, c, 3)) begin
          source = recent[i];
          return 1;
        end
      end
      return 0;
    endfunction

    function void decoder_sample(int amplitude, bit written_now);
      int strength;
      sample_time_t c;
      sample_time_t complete;
      bit open_window;
      bit found;
      bit found_without;
      descriptor_t source;
      descriptor_t source_without;

      history.push_back(amplitude);
      if (history.size() > 256) void'(history.pop_front());

      // demodulation
      if (busy) demodulate();

      // preamble
      if (!preamble(strength)) return;
      c = now - sample_time_t'(PREAMBLE_SPAN - 1);
      if (!settings.modes_en) return;
      open_window = 0;
      foreach (windows[w]) begin
        if (windows[w].mode == 2 && window_holds(windows[w], c, now)) open_window = 1;
      end
      if (!open_window) return;
      if (busy && strength <= message_strength + (message_strength >> 1)) return;
      if (!busy && message_bits > 0) begin
        complete = message_time + sample_time_t'(DATA_OFFSET + BIT_SAMPLES * (message_length - 1) + 17);
        if (time_diff(now, complete) <= 1) begin
          hazard($sformatf("preamble at %0d is detected as the message at %0d completes", c, message_time));
        end
      end
      if (busy) count_superseded++;

      // angle of the first pulse
      found = first_pulse(c, 0, source);
      found_without = written_now ? first_pulse(c, 1, source_without) : found;
      if (!written_now) source_without = source;
      if (found != found_without || (found && source.arrival != source_without.arrival)) begin
        hazard($sformatf("angle of the preamble at %0d rests on a pulse that ends as it is accepted", c));
      end

      busy = 1;
      message_time = c;
      message_strength = strength;
      message_length = 0;
      message_bits = 0;
      message = new[112];
      confidence = new[112];
      message_angle = found;
      message_source = source;
    endfunction

    function void demodulate();
      sample_time_t u;
      int one;
      int zero;
      int high;
      int gap;
      u = message_time + sample_time_t'(DATA_OFFSET + BIT_SAMPLES * message_bits);
      if (time_diff(now, u + 17) != 0) return;
      one = 0;
      zero = 0;
      for (int k = 2; k <= 7; k++) begin
        one += history_at(u + sample_time_t'(k));
        zero += history_at(u + sample_time_t'(k + 10));
      end
      high = one > zero ? one : zero;
      gap = absolute(one - zero);
      message[message_bits] = one > zero;
      if (high == 0) confidence[message_bits] = 0;
      else if (gap >= (high >> 1)) confidence[message_bits] = 3;
      else if (gap >= (high >> 2)) confidence[message_bits] = 2;
      else if (gap >= (high >> 3)) confidence[message_bits] = 1;
      else confidence[message_bits] = 0;
      if (message_bits == 0) message_length = message[0] ? 112 : 56;
      message_bits++;
      if (message_bits == message_length) finish();
    endfunction

    function bit same_set(int first[$], int second[$]);
      if (first.size() != second.size()) return 0;
      foreach (first[i]) if (first[i] != second[i]) return 0;
      return 1;
    endfunction

    function void finish();
      logic [23:0] syndrome;
      logic [23:0] addresses[$];
      logic [23:0] spans[112];
      int low[$];
      int span[$];
      int solutions;
      int solution_bits[$];
      logic [23:0] solution_address;
      logic [23:0] sum;
      int members[$];
      bit skipped;
      int status;
      logic [23:0] address;
      int low_count;
      logic [111:0] bits;
      srp_report report;
      int n;

      busy = 0;
      n = message_length;
      syndrome = syndrome_of(message, n);
      foreach (windows[w]) begin
        if (windows[w].mode == 2 && window_holds(windows[w], message_time, message_time + sample_time_t'(PREAMBLE_SPAN - 1))) begin
          addresses.push_back(windows[w].address);
        end
      end

      status = STATUS_FAILED;
      address = '0;
      skipped = 0;
      foreach (addresses[a]) begin
        if (status != STATUS_GOOD && syndrome == addresses[a]) begin
          status = STATUS_GOOD;
          address = addresses[a];
        end
      end

      // repair
      solutions = 0;
      if (status != STATUS_GOOD) begin
        for (int i = 0; i < n; i++) begin
          spans[i] = bit_syndrome(n, i);
          if (confidence[i] <= 1) low.push_back(i);
        end
        foreach (low[j]) begin
          span.delete();
          foreach (low[k]) begin
            if (low[k] > low[j] && low[k] <= low[j] + 23) span.push_back(low[k]);
          end
          if (span.size() > 4) begin
            skipped = 1;
            continue;
          end
          for (int subset = 0; subset < (1 << span.size()); subset++) begin
            sum = spans[low[j]];
            members.delete();
            members.push_back(low[j]);
            foreach (span[m]) begin
              if (subset[m]) begin
                sum = sum ^ spans[span[m]];
                members.push_back(span[m]);
              end
            end
            foreach (addresses[a]) begin
              if ((sum ^ syndrome) == addresses[a]) begin
                if (solutions == 0) begin
                  solutions = 1;
                  solution_bits = members;
                  solution_address = addresses[a];
                end else if (!same_set(members, solution_bits)) begin
                  solutions = 2;
                end
              end
            end
          end
        end
        if (solutions == 1) begin
          status = STATUS_REPAIRED;
          address = solution_address;
          foreach (solution_bits[m]) message[solution_bits[m]] = !message[solution_bits[m]];
        end else if (solutions > 1) begin
          status = STATUS_AMBIGUOUS;
        end
      end

      low_count = 0;
      for (int i = 0; i < n; i++) if (confidence[i] <= 1) low_count++;
      if (low_count > 31) low_count = 31;
      bits = '0;
      for (int i = 0; i < n; i++) bits[111 - i] = message[i];

      report = new();
      report.kind = n == 112 ? REPORT_MODES_LONG : REPORT_MODES_SHORT;
      report.length = 4;
      report.words[0] = {1'b1, 3'(report.kind), message_time, address, 2'(status), skipped,
                         3'(status == STATUS_REPAIRED ? solution_bits.size() : 0),
                         message_angle && message_source.ratio_valid, 5'(low_count)};
      report.words[1] = {1'b0, bits[111:49]};
      report.words[2] = {1'b0, bits[48:0], 14'h0};
      report.words[3] = 64'h0;
      report.has_angle = message_angle && message_source.ratio_valid;
      report.angle_source = message_source;
      report.reply_time = message_time;
      report.optional = 0;
      report.droppable = 0;
      modes_reports.push_back(report);
      produced.push_back(report);
      count_reports++;
    endfunction

    // every outstanding report may race a reset
    function void outstanding_optional();
      foreach (ac_reports[i]) ac_reports[i].optional = 1;
      foreach (modes_reports[i]) modes_reports[i].optional = 1;
    endfunction
  endclass

endpackage
