module srp_acmatch #(
  parameter int MATCH_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        ac_en,
  input  logic [2:0]  tol_t,
  input  logic [11:0] tol_a,
  input  logic        head_valid,
  // the pulse width plays no part in matching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        head_pop,
  input  logic        watermark_valid,
  input  logic [23:0] watermark,
  output logic        ac_query_valid,
  output logic [23:0] ac_query_time,
  input  logic        ac_answer_valid,
  input  logic        ac_answer_hit,
  input  logic        ac_answer_mode,
  output logic [23:0] progress_time,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_word0,
  output logic [63:0] rpt_word1,
  output logic        stall_restart,
  output logic [1:0]  held_count,
  output logic        pushed_inc,
  output logic        brk_dropped_inc,
  output logic        unsolicited_inc
);

  localparam int N = MATCH_DEPTH;
  localparam int RING = 8;
  localparam logic [23:0] FRAME_SPACING = 24'd406;
  localparam logic [23:0] CODE_SPACING = 24'd29;
  localparam logic [23:0] SPI_OFFSET = 24'd87;
  localparam logic [23:0] SPI_STEP = 24'd116;
  localparam logic [4:0] LAST_STEP = 5'd17;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_DECODE,
    S_RETIRE_COMPARE,
    S_RETIRE_ACT,
    S_INSERT
  } state_t;

  // membership of a short time band
  function automatic logic in_band(
    input logic [23:0] value,
    input logic [23:0] low,
    input logic [23:0] high,
    input logic        crossing
  );
    logic equal_low;
    logic equal_high;
    logic above_low;
    logic below_high;
    equal_low = value[23:4] == low[23:4];
    equal_high = value[23:4] == high[23:4];
    above_low = value[3:0] >= low[3:0];
    below_high = value[3:0] <= high[3:0];
    return (equal_low & above_low & (below_high | crossing)) | (crossing & equal_high & below_high);
  endfunction

  function automatic logic in_range(
    input logic [11:0] value,
    input logic [11:0] low,
    input logic [11:0] high
  );
    return (value >= low) & (value <= high);
  endfunction

  // signed 24-bit comparisons
  function automatic logic later(input logic [23:0] a, input logic [23:0] b);
    return (24'(a - b) < 24'h800000) & (a != b);
  endfunction

  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    return 24'(a - b) >= 24'h800000;
  endfunction

  // band crosses a 16-sample block
  function automatic logic crosses(input logic [3:0] low_nibble, input logic [2:0] tolerance);
    return ({1'b0, low_nibble} + {1'b0, tolerance, 1'b0}) > 5'd15;
  endfunction

  // oldest request from the head
  function automatic logic [N-1:0] first_from(input logic [N-1:0] request, input logic [N-1:0] start_mask);
    logic [2*N-1:0] doubled;
    logic [2*N-1:0] seen;
    logic [2*N-1:0] first;
    doubled = {request, request & start_mask};
    seen = doubled;
    for (int span = 1; span < 2 * N; span = span * 2) begin
      seen = seen | (seen << span);
    end
    first = doubled & ~(seen << 1);
    return first[N-1:0] | first[2*N-1:N];
  endfunction

  // positions hit by another bracket
  function automatic logic [13:0] garble_mask(input logic [5:0] quotient);
    logic [13:0] mask;
    int position;
    int other;
    for (int j = 0; j < 14; j++) begin
      position = (j < 13) ? j + 1 : 17;
      other = position + int'(quotient) - 17;
      mask[13-j] = ((other >= 0) && (other <= 14)) || (other == 17);
    end
    return mask;
  endfunction

  state_t state;
  logic   flush;
  logic   waiting;
  logic   stall_due;
  logic [1:0] lag_high;
  logic [3:0] dropping;

  logic        fetched_valid;
  logic        fetched_ready;
  logic        fetched_load;
  logic        fetched_clk;
  logic [23:0] fetched_time;
  logic [11:0] fetched_amplitude;
  logic [15:0] fetched_angle;
  logic [3:0]  fetched_flags;

  logic        reference_position;
  logic [23:0] position_advance;
  logic [23:0] next_low;
  logic [23:0] next_high;
  logic [11:0] reference_amplitude;
  logic [12:0] amplitude_difference;
  logic [12:0] amplitude_sum;
  logic [23:0] reference_low;
  logic [23:0] reference_high;
  logic        reference_crossing;
  logic [11:0] reference_amplitude_low;
  logic [11:0] reference_amplitude_high;
  logic [23:0] spi_low;
  logic [23:0] spi_high;
  logic        spi_crossing;
  logic        advance;

  logic        current_valid;
  logic        current_clk;
  logic [23:0] current_time;
  logic [23:0] current_low;
  logic [11:0] current_amplitude;
  logic [15:0] current_angle;
  logic [3:0]  current_flags;
  logic [N-1:0] current_candidate;
  logic        current_spi;
  logic [RING-1:0] current_decode_due;

  logic [23:0] entry_time [N];
  logic [11:0] entry_amplitude [N];
  logic [15:0] entry_angle [N];
  logic [3:0]  entry_flags [N];
  logic [N-1:0] valid;
  logic [N-1:0] claimed;
  logic [N-1:0] head_before;
  logic [N-1:0] tail_before;
  logic [N-1:0] head;
  logic [N-1:0] head_next;
  logic [N-1:0] tail;
  logic [N-1:0] insert_slot;
  logic [N-1:0] pick_slot;
  logic        slot_clk;
  logic        order_clk;

  logic [N-1:0] band_hit;
  logic [N-1:0] amplitude_hit;
  logic [N-1:0] candidate;
  logic        candidate_current;
  logic        spi_hit;
  logic [RING-1:0] decode_due;

  logic [N-1:0] read_select;
  logic [23:0] read_time;
  logic [11:0] read_amplitude;
  logic [15:0] read_angle;
  logic [3:0]  read_flags;

  logic [23:0] head_time;
  logic [23:0] next_head_time;
  logic        head_time_clk;
  logic        next_head_time_clk;
  logic [RING-1:0] before_span;
  logic [RING-1:0] retire_span;
  logic        retire_by_age;
  logic        retire_head_valid;
  logic        retire_ok;
  logic        retire;

  logic        pick_now;
  logic [N-1:0] available;
  logic [N-1:0] pick;
  logic        any_candidate;
  logic        form;
  logic        claim;
  logic        drop;
  logic        full;

  logic [RING-1:0] ring_valid;
  logic [RING-1:0] ring_pending;
  logic [2:0]  ring_write;
  logic [2:0]  pending_read;
  logic [3:0]  pending_count;
  logic        pending_full;
  logic [23:0] ring_f2 [RING];
  logic [23:0] ring_f1_time [RING];
  logic [11:0] ring_f1_amplitude [RING];
  logic [15:0] ring_f1_angle [RING];
  logic [3:0]  ring_f1_flags [RING];
  logic [23:0] ring_span [RING];
  logic        capture;
  logic [2:0]  capture_slot;
  logic        span_due;

  logic [4:0]  decode_step;
  logic        decode_start;
  logic        decode_done;
  logic        decode_active;
  logic        decode_clk;
  logic [23:0] decode_time;
  logic [11:0] decode_amplitude;
  logic [15:0] decode_angle;
  logic [3:0]  decode_flags;
  logic        hit_clk;
  logic [N-1:0] position_hit;
  logic [N-1:0] position_confident;
  logic        bits_clk;
  logic [13:0] code;
  logic [13:0] confident;
  logic        answer_hit;
  logic        answer_mode;
  logic        report_free;
  logic        report_write;
  logic        report_clk;

  logic        garble_clk;
  logic [2:0]  garble_slot;
  logic        garble_valid0;
  logic        garble_valid1;
  logic        garble_valid2;
  logic        garble_valid3;
  logic        garble_valid4;
  logic [23:0] garble_other;
  logic [23:0] garble_difference;
  logic [9:0]  garble_offset;
  logic [9:0]  garble_offset3;
  logic [5:0]  garble_quotient;
  logic [5:0]  garble_quotient4;
  logic [11:0] garble_remainder;
  logic        garble_near;
  logic [13:0] garbled;

  logic [23:0] watermark_low;
  logic        watermark_empty;
  logic [23:0] oldest_f2;
  logic [1:0]  idle_count;
  logic        idle_now;
  logic        watermark_due;
  logic        watermark_go;

  logic        progress_load;
  logic        progress_clk;
  logic        progress_from_watermark;

  // restart and AC_EN come from distant registers, so the clear is registered here first
  // it is set in reset too, which opens the clock gates of the reset registers behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
      stall_restart <= 1'b0;
    end else begin
      flush <= restart | ~ac_en | stall_due;
      stall_restart <= stall_due;
    end
  end

  // stall restart
  // A wait on the report queue is cut off once the last descriptor taken lies 2^22 samples behind the pulse
  // detector, because from 2^23 on the modulo time comparisons here and in the window table give the wrong order.
  always_ff @(posedge clk) begin
    lag_high <= 2'((watermark - progress_time) >> 22);
  end

  assign waiting = (state == S_DECODE) & (decode_step == LAST_STEP) & answer_hit & ~report_free;
  assign stall_due = waiting & (lag_high == 2'b01) & ~flush;
  assign held_count = {fetched_valid & current_valid, fetched_valid ^ current_valid};

  // descriptor from the pulse list
  assign fetched_load = head_valid & ~fetched_valid & ~flush;
  assign head_pop = head_valid & (flush | ~fetched_valid);

  srp_clock_gate u_fetched_gate (
    .clk     (clk),
    .enable  (fetched_load),
    .scan_en (scan_en),
    .gclk    (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_time <= head_desc[63:40];
    fetched_amplitude <= head_desc[39:28];
    fetched_angle <= head_desc[19:4];
    fetched_flags <= head_desc[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_ready <= 1'b0;
    end else if (flush) begin
      fetched_valid <= 1'b0;
      fetched_ready <= 1'b0;
    end else begin
      fetched_valid <= fetched_load | (fetched_valid & ~advance);
      fetched_ready <= fetched_valid & ~advance;
    end
  end

  // array references
  assign reference_position = (state == S_DECODE) & (decode_step >= 5'd1) & (decode_step <= 5'd14);
  assign position_advance = (decode_step == 5'd14) ? SPI_STEP : CODE_SPACING;
  assign reference_amplitude = reference_position ? decode_amplitude : fetched_amplitude;
  assign amplitude_difference = {1'b0, reference_amplitude} - {1'b0, tol_a};
  assign amplitude_sum = {1'b0, reference_amplitude} + {1'b0, tol_a};

  always_comb begin
    if (!reference_position) begin
      next_low = fetched_time - (FRAME_SPACING + 24'(tol_t));
      next_high = fetched_time - (FRAME_SPACING - 24'(tol_t));
    end else if (decode_step == 5'd1) begin
      next_low = decode_time + CODE_SPACING - 24'(tol_t);
      next_high = decode_time + CODE_SPACING + 24'(tol_t);
    end else begin
      next_low = reference_low + position_advance;
      next_high = reference_high + position_advance;
    end
  end

  always_ff @(posedge clk) begin
    reference_low <= next_low;
    reference_high <= next_high;
    reference_crossing <= crosses(next_low[3:0], tol_t);
    reference_amplitude_low <= amplitude_difference[12] ? 12'd0 : amplitude_difference[11:0];
    reference_amplitude_high <= amplitude_sum[12] ? 12'hfff : amplitude_sum[11:0];
    spi_low <= fetched_time - (SPI_OFFSET + 24'(tol_t));
    spi_high <= fetched_time - (SPI_OFFSET - 24'(tol_t));
    spi_crossing <= crosses(fetched_time[3:0] - SPI_OFFSET[3:0] - {1'b0, tol_t}, tol_t);
  end

  // compare array
  for (genvar i = 0; i < N; i++) begin : g_compare
    assign band_hit[i] = valid[i] & in_band(entry_time[i], reference_low, reference_high, reference_crossing);
    assign amplitude_hit[i] = in_range(entry_amplitude[i], reference_amplitude_low, reference_amplitude_high);
  end

  // the descriptor in the pick stage takes the tail slot before the next pick, so it is compared too
  assign candidate_current = ~current_flags[3]
                           & in_band(current_time, reference_low, reference_high, reference_crossing)
                           & in_range(current_amplitude, reference_amplitude_low, reference_amplitude_high);

  for (genvar i = 0; i < N; i++) begin : g_candidate
    assign candidate[i] = (state == S_INSERT && insert_slot[i]) ? candidate_current
                        : band_hit[i] & amplitude_hit[i] & ~entry_flags[i][3];
  end

  always_comb begin
    spi_hit = 1'b0;
    for (int r = 0; r < RING; r++) begin
      spi_hit = spi_hit | (ring_valid[r] & in_band(ring_f2[r], spi_low, spi_high, spi_crossing));
      decode_due[r] = later(reference_low, ring_f2[r]);
    end
  end

  assign advance = fetched_ready & ~flush & ((state == S_INSERT) | (state == S_IDLE));

  // pick stage
  srp_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_time <= fetched_time;
    current_low <= reference_low;
    current_amplitude <= fetched_amplitude;
    current_angle <= fetched_angle;
    current_flags <= fetched_flags;
    current_candidate <= candidate;
    current_spi <= spi_hit;
    current_decode_due <= decode_due;
  end

  // window entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic [23:0] time_q;
    logic [11:0] amplitude_q;
    logic [15:0] angle_q;
    logic [3:0]  flags_q;

    srp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (state == S_INSERT && insert_slot[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      time_q <= current_time;
      amplitude_q <= current_amplitude;
      angle_q <= current_angle;
      flags_q <= current_flags;
    end

    assign entry_time[i] = time_q;
    assign entry_amplitude[i] = amplitude_q;
    assign entry_angle[i] = angle_q;
    assign entry_flags[i] = flags_q;
  end

  // read port for head and f1
  assign head_next = {head[N-2:0], head[N-1]};

  always_comb begin
    case (state)
      S_INSERT: read_select = pick_slot;
      S_CHECK: read_select = head;
      default: read_select = head_next;
    endcase
  end

  always_comb begin
    read_time = '0;
    read_amplitude = '0;
    read_angle = '0;
    read_flags = '0;
    for (int i = 0; i < N; i++) begin
      read_time = read_time | (entry_time[i] & {24{read_select[i]}});
      read_amplitude = read_amplitude | (entry_amplitude[i] & {12{read_select[i]}});
      read_angle = read_angle | (entry_angle[i] & {16{read_select[i]}});
      read_flags = read_flags | (entry_flags[i] & {4{read_select[i]}});
    end
  end

  // retire test
  srp_clock_gate u_head_time_gate (
    .clk     (clk),
    .enable  ((state == S_CHECK) | retire),
    .scan_en (scan_en),
    .gclk    (head_time_clk)
  );

  always_ff @(posedge head_time_clk) begin
    head_time <= (state == S_CHECK) ? read_time : next_head_time;
  end

  srp_clock_gate u_next_head_time_gate (
    .clk     (clk),
    .enable  (state == S_RETIRE_COMPARE),
    .scan_en (scan_en),
    .gclk    (next_head_time_clk)
  );

  always_ff @(posedge next_head_time_clk) begin
    next_head_time <= read_time;
  end

  for (genvar r = 0; r < RING; r++) begin : g_span
    assign before_span[r] = ~ring_pending[r] | earlier(head_time, ring_span[r]);
  end

  // current_low - e alone wraps for an entry 2^23 samples old, so d - e >= 0 is tested as well
  always_ff @(posedge clk) begin
    retire_by_age <= later(current_low, head_time) & ~earlier(current_time, head_time);
    retire_head_valid <= |(valid & head);
    retire_span <= before_span;
  end

  assign retire_ok = retire_head_valid & retire_by_age & (&retire_span);
  assign retire = (state == S_RETIRE_ACT) & retire_ok;

  // pick and claim
  assign pick_now = (state == S_RETIRE_ACT) & ~retire_ok;
  assign available = current_candidate & ~claimed;
  assign pick = first_from(available, ~head_before);
  assign any_candidate = |available;
  assign pending_full = pending_count[3];
  assign form = pick_now & any_candidate & ~current_flags[3] & ~current_spi;
  assign claim = form & ~pending_full;
  assign drop = form & pending_full;
  assign full = &valid;

  // head and tail kept as the slots before them, so that every bit resets to zero
  assign head = ~head_before & {head_before[N-2:0], 1'b1};
  assign tail = ~tail_before & {tail_before[N-2:0], 1'b1};

  srp_clock_gate u_order_gate (
    .clk     (clk),
    .enable  (flush | pick_now | retire),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      claimed <= '0;
      head_before <= '0;
      tail_before <= '0;
    end else if (flush) begin
      valid <= '0;
      claimed <= '0;
      head_before <= '0;
      tail_before <= '0;
    end else if (pick_now) begin
      valid <= valid | tail;
      claimed <= ((claimed | (pick & {N{claim}})) & ~tail) | (tail & {N{claim}});
      tail_before <= tail[N-1] ? '0 : {tail_before[N-2:0], 1'b1};
      if (full) begin
        head_before <= head[N-1] ? '0 : {head_before[N-2:0], 1'b1};
      end
    end else if (retire) begin
      valid <= valid & ~head;
      head_before <= head[N-1] ? '0 : {head_before[N-2:0], 1'b1};
    end
  end

  // the tail has moved on by one when the entry is written
  assign insert_slot = {tail[0], tail[N-1:1]};

  srp_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (pick_now),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    pick_slot <= pick;
    capture_slot <= ring_write;
  end

  // bracket ring in claim order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= '0;
      ring_pending <= '0;
      ring_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
      capture <= 1'b0;
      span_due <= 1'b0;
    end else if (flush) begin
      ring_valid <= '0;
      ring_pending <= '0;
      ring_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
      capture <= 1'b0;
      span_due <= 1'b0;
    end else begin
      if (claim) begin
        ring_valid[ring_write] <= 1'b1;
        ring_pending[ring_write] <= 1'b1;
        ring_write <= ring_write + 3'd1;
        pending_count <= pending_count + 4'd1;
      end else if (decode_done) begin
        ring_pending[pending_read] <= 1'b0;
        pending_read <= pending_read + 3'd1;
        pending_count <= pending_count - 4'd1;
      end
      if (pick_now) begin
        capture <= claim;
      end
      span_due <= (state == S_INSERT) & capture;
    end
  end

  for (genvar r = 0; r < RING; r++) begin : g_ring
    logic f2_clk;
    logic f1_clk;
    logic span_clk;
    logic [23:0] f2_q;
    logic [23:0] f1_time_q;
    logic [11:0] f1_amplitude_q;
    logic [15:0] f1_angle_q;
    logic [3:0]  f1_flags_q;
    logic [23:0] span_q;

    srp_clock_gate u_f2_gate (
      .clk     (clk),
      .enable  (claim && ring_write == 3'(r)),
      .scan_en (scan_en),
      .gclk    (f2_clk)
    );

    always_ff @(posedge f2_clk) begin
      f2_q <= current_time;
    end

    srp_clock_gate u_f1_gate (
      .clk     (clk),
      .enable  (state == S_INSERT && capture && capture_slot == 3'(r)),
      .scan_en (scan_en),
      .gclk    (f1_clk)
    );

    always_ff @(posedge f1_clk) begin
      f1_time_q <= read_time;
      f1_amplitude_q <= read_amplitude;
      f1_angle_q <= read_angle;
      f1_flags_q <= read_flags;
    end

    // first position less TOL_T
    srp_clock_gate u_span_gate (
      .clk     (clk),
      .enable  (span_due && capture_slot == 3'(r)),
      .scan_en (scan_en),
      .gclk    (span_clk)
    );

    always_ff @(posedge span_clk) begin
      span_q <= f1_time_q + CODE_SPACING - 24'(tol_t);
    end

    assign ring_f2[r] = f2_q;
    assign ring_f1_time[r] = f1_time_q;
    assign ring_f1_amplitude[r] = f1_amplitude_q;
    assign ring_f1_angle[r] = f1_angle_q;
    assign ring_f1_flags[r] = f1_flags_q;
    assign ring_span[r] = span_q;
  end

  // control
  assign decode_start = ((state == S_CHECK) & (pending_count != 4'd0) & current_decode_due[pending_read]) | watermark_go;
  assign report_free = ~rpt_valid | rpt_ready;
  assign report_write = (state == S_DECODE) & (decode_step == LAST_STEP) & answer_hit & report_free & ~flush;
  assign decode_done = (state == S_DECODE) & (decode_step == LAST_STEP) & (~answer_hit | report_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      current_valid <= 1'b0;
    end else if (flush) begin
      state <= S_IDLE;
      current_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (advance) begin
            state <= S_CHECK;
            current_valid <= 1'b1;
          end else if (watermark_go) begin
            state <= S_DECODE;
          end
        end
        S_CHECK: state <= decode_start ? S_DECODE : S_RETIRE_COMPARE;
        S_DECODE: begin
          if (decode_done) begin
            state <= current_valid ? S_CHECK : S_IDLE;
          end
        end
        S_RETIRE_COMPARE: state <= S_RETIRE_ACT;
        S_RETIRE_ACT: state <= retire_ok ? S_RETIRE_COMPARE : S_INSERT;
        S_INSERT: begin
          state <= advance ? S_CHECK : S_IDLE;
          current_valid <= advance;
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // code positions, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_step <= '0;
      decode_active <= 1'b0;
      ac_query_valid <= 1'b0;
      answer_hit <= 1'b0;
      answer_mode <= 1'b0;
    end else if (flush) begin
      decode_step <= '0;
      decode_active <= 1'b0;
      ac_query_valid <= 1'b0;
      answer_hit <= 1'b0;
      answer_mode <= 1'b0;
    end else begin
      if (state != S_DECODE || decode_done) begin
        decode_step <= '0;
      end else if (decode_step != LAST_STEP) begin
        decode_step <= decode_step + 5'd1;
      end
      decode_active <= reference_position;
      ac_query_valid <= (state == S_DECODE) & (decode_step == 5'd0);
      if (ac_answer_valid) begin
        answer_hit <= ac_answer_hit;
        answer_mode <= ac_answer_mode;
      end
    end
  end

  srp_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  ((state == S_DECODE) & (decode_step == 5'd0)),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_time <= ring_f1_time[pending_read];
    decode_amplitude <= ring_f1_amplitude[pending_read];
    decode_angle <= ring_f1_angle[pending_read];
    decode_flags <= ring_f1_flags[pending_read];
  end

  assign ac_query_time = decode_time;

  srp_clock_gate u_hit_gate (
    .clk     (clk),
    .enable  (decode_active),
    .scan_en (scan_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    position_hit <= band_hit;
    position_confident <= band_hit & amplitude_hit;
  end

  srp_clock_gate u_bits_gate (
    .clk     (clk),
    .enable  ((state == S_DECODE) & (decode_step >= 5'd3) & (decode_step <= 5'd16)),
    .scan_en (scan_en),
    .gclk    (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    code <= {code[12:0], |position_hit};
    confident <= {confident[12:0], ~(|position_hit) | (|position_confident)};
  end

  // garble from f1 differences
  srp_clock_gate u_garble_gate (
    .clk     (clk),
    .enable  (state == S_DECODE),
    .scan_en (scan_en),
    .gclk    (garble_clk)
  );

  assign garble_slot = 3'(decode_step - 5'd1);
  assign garble_near = garble_valid4
                     & ($signed(garble_remainder) >= -$signed({9'd0, tol_t}))
                     & ($signed(garble_remainder) <= $signed({9'd0, tol_t}));

  always_ff @(posedge garble_clk) begin
    garble_other <= ring_f1_time[garble_slot];
    garble_difference <= decode_time - garble_other;
    garble_offset <= 10'(garble_difference + 24'd507);
    garble_offset3 <= garble_offset;
    // floor(x * 565 / 2^14) is floor(x / 29) for every x below 1,000
    garble_quotient <= 6'((20'(garble_offset) * 20'd565) >> 14);
    garble_remainder <= 12'(garble_offset3) - 12'd29 * 12'(garble_quotient) - 12'd14;
    garble_quotient4 <= garble_quotient;
    if (decode_step == 5'd0) begin
      garbled <= '0;
    end else if (garble_near) begin
      garbled <= garbled | garble_mask(garble_quotient4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      garble_valid0 <= 1'b0;
      garble_valid1 <= 1'b0;
      garble_valid2 <= 1'b0;
      garble_valid3 <= 1'b0;
      garble_valid4 <= 1'b0;
    end else begin
      garble_valid0 <= (state == S_DECODE) & (decode_step >= 5'd1) & (decode_step <= 5'd8)
                     & ring_valid[garble_slot] & (garble_slot != pending_read);
      garble_valid1 <= garble_valid0;
      // outside -17 x 29 - 7 to 16 x 29 + 7 no position can meet another
      garble_valid2 <= garble_valid1 & ($signed(garble_difference) >= -24'sd500)
                     & ($signed(garble_difference) <= 24'sd471);
      garble_valid3 <= garble_valid2;
      garble_valid4 <= garble_valid3;
    end
  end

  // report to the formatter
  srp_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (report_write),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_word0 <= {answer_mode ? 4'd2 : 4'd1, decode_time, decode_amplitude, decode_angle, decode_flags, 4'd0};
    rpt_word1 <= {code, confident, garbled, 22'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      pushed_inc <= 1'b0;
      brk_dropped_inc <= 1'b0;
      unsolicited_inc <= 1'b0;
    end else begin
      rpt_valid <= report_write | (rpt_valid & ~rpt_ready);
      pushed_inc <= pick_now & full & ~flush;
      brk_dropped_inc <= (drop & ~flush) | (dropping != 4'd0);
      unsolicited_inc <= decode_done & ~answer_hit & ~flush;
    end
  end

  // brackets pending at a stall restart are counted one a cycle, before eight new ones could be claimed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= '0;
    end else if (stall_restart) begin
      dropping <= pending_count;
    end else if (dropping != 4'd0) begin
      dropping <= dropping - 4'd1;
    end
  end

  // decode by watermark
  always_ff @(posedge clk) begin
    watermark_low <= watermark - (FRAME_SPACING + 24'(tol_t));
    oldest_f2 <= ring_f2[pending_read];
  end

  assign idle_now = (state == S_IDLE) & ~fetched_valid & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_empty <= 1'b0;
      idle_count <= '0;
      watermark_due <= 1'b0;
    end else begin
      watermark_empty <= watermark_valid & ~head_valid;
      idle_count <= idle_now ? idle_count + {1'b0, idle_count != 2'd3} : 2'd0;
      watermark_due <= idle_now & (idle_count != 2'd0) & watermark_empty & (pending_count != 4'd0)
                     & later(watermark_low, oldest_f2);
    end
  end

  assign watermark_go = idle_now & watermark_due;

  // progress for the window table
  assign progress_from_watermark = (state == S_IDLE) & ~fetched_valid & (pending_count == 4'd0)
                                 & watermark_valid & ~head_valid;
  assign progress_load = (state == S_INSERT) | progress_from_watermark | flush;

  srp_clock_gate u_progress_gate (
    .clk     (clk),
    .enable  (progress_load),
    .scan_en (scan_en),
    .gclk    (progress_clk)
  );

  always_ff @(posedge progress_clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_time <= '0;
    end else if (state == S_INSERT) begin
      progress_time <= current_time;
    end else if (head_valid) begin
      progress_time <= head_desc[63:40];
    end else if (watermark_valid) begin
      progress_time <= watermark;
    end
  end

endmodule
