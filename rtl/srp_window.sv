module srp_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             purge,
  input  logic             scan_en,
  input  logic             sched_valid,
  input  logic [47:0]      sched_window,
  output logic             sched_ready,
  input  logic [23:0]      next_time,
  input  logic [15:0]      win_len_ac,
  input  logic [15:0]      win_len_s,
  input  logic             ac_query_valid,
  input  logic [23:0]      ac_query_time,
  output logic             ac_answer_valid,
  output logic             ac_answer_hit,
  output logic             ac_answer_mode,
  input  logic             ms_query_valid,
  input  logic [23:0]      ms_query_time,
  output logic             ms_answer_valid,
  output logic [7:0]       ms_answer_mask,
  input  logic [23:0]      progress_time,
  input  logic [7:0]       hold_mask,
  // entries are numbered as in the decoder
  /* verilator lint_off ASCRANGE */
  output logic [0:7][23:0] win_address,
  /* verilator lint_on ASCRANGE */
  output logic             rejected_inc,
  output logic             discarded_inc
);

  localparam logic [23:0] RETAIN_SAMPLES = 24'd4096;
  localparam logic [23:0] MATCH_MARGIN = 24'd1024;

  function automatic logic later(input logic [23:0] a, input logic [23:0] b);
    return (24'(a - b) < 24'h800000) & (a != b);
  endfunction

  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    return 24'(a - b) >= 24'h800000;
  endfunction

  logic        port_valid;
  logic        port_accept;
  logic        port_restart;
  logic [47:0] port_window;
  logic [23:0] port_time;
  logic        waiting;
  logic        t0_clk;
  logic [23:0] t0_held;
  logic [23:0] t0;
  logic        ready;
  logic        accept_stored;
  logic        store;
  logic [1:0]  port_mode;

  logic        write;
  logic        write_clk;
  logic        write_mode_s;
  logic        write_mode_c;
  logic [23:0] write_open;
  logic [15:0] write_length;
  logic [23:0] write_address;
  logic [7:0]  free_slot;
  logic [7:0]  valid;
  logic [7:0]  valid_next;
  logic [7:0]  expire_slot;
  logic [3:0]  committed;
  logic [7:0]  mode_s;
  logic [7:0]  mode_c;
  logic [23:0] open_time [8];
  logic [23:0] close_time [8];
  logic [7:0]  accepted_before [8];
  logic        age_clk;

  logic [7:0]  ac_open;
  logic [7:0]  ms_open;
  logic [7:0]  ac_hits;
  logic [7:0]  ms_hits;
  logic [7:0]  earliest;
  logic        ac_pending;
  logic        ms_pending;

  logic [2:0]  sweep;
  logic [2:0]  sweep1;
  logic [2:0]  sweep2;
  logic        sweep1_valid;
  logic [23:0] sweep1_close;
  logic [23:0] retain_limit;
  logic [23:0] match_limit;
  logic        expire;
  logic [3:0]  purge_left;
  logic [7:0]  purge_mask;
  logic        purge1;
  logic        purge2;

  // scheduler port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_accept <= 1'b0;
      port_restart <= 1'b0;
    end else begin
      port_valid <= sched_valid;
      port_accept <= sched_valid & sched_ready;
      port_restart <= restart;
    end
  end

  always_ff @(posedge clk) begin
    port_window <= sched_window;
    port_time <= next_time;
  end

  // T0 from the first presentation, or from acceptance for a window held over a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (port_accept | port_restart) begin
      waiting <= 1'b0;
    end else if (port_valid) begin
      waiting <= 1'b1;
    end
  end

  srp_clock_gate u_t0_gate (
    .clk     (clk),
    .enable  (port_valid & ~waiting),
    .scan_en (scan_en),
    .gclk    (t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    t0_held <= port_time;
  end

  assign t0 = waiting ? t0_held : port_time;
  assign port_mode = port_window[47:46];
  assign store = port_accept & (port_mode != 2'd3) & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      rejected_inc <= 1'b0;
    end else begin
      write <= store;
      rejected_inc <= port_accept & (port_mode == 2'd3);
    end
  end

  srp_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (store),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_mode_s <= port_mode == 2'd2;
    write_mode_c <= port_mode == 2'd1;
    write_open <= t0 + 24'(port_window[45:24]);
    write_length <= (port_mode == 2'd2) ? win_len_s : win_len_ac;
    write_address <= port_window[23:0];
  end

  // occupancy for sched_ready
  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = 8'(1) << i;
      end
    end
  end

  assign expire_slot = (expire & ~hold_mask[sweep2]) ? 8'(1) << sweep2 : 8'd0;
  assign valid_next = restart ? 8'd0 : (valid & ~expire_slot) | (write ? free_slot : 8'd0);
  assign accept_stored = sched_valid & sched_ready & (sched_window[47:46] != 2'd3);

  always_comb begin
    committed = {3'd0, store};
    for (int i = 0; i < 8; i++) begin
      committed = committed + {3'd0, valid_next[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      ready <= accept_stored ? committed < 4'd7 : committed < 4'd8;
    end
  end

  // restart gates the port directly, because the ready flop would still accept a window in the restart's first cycle
  assign sched_ready = ready & ~restart;

  // entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;
    logic        mode_s_q;
    logic        mode_c_q;
    logic [23:0] open_q;
    logic [23:0] close_q;
    logic [23:0] address_q;

    srp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write & free_slot[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mode_s_q <= write_mode_s;
      mode_c_q <= write_mode_c;
      open_q <= write_open;
      close_q <= write_open + 24'(write_length);
      address_q <= write_address;
    end

    assign mode_s[i] = mode_s_q;
    assign mode_c[i] = mode_c_q;
    assign open_time[i] = open_q;
    assign close_time[i] = close_q;
    assign win_address[i] = address_q;
  end

  // acceptance order
  srp_clock_gate u_age_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (age_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_age
    logic [7:0] before_q;

    always_ff @(posedge age_clk) begin
      before_q <= free_slot[i] ? valid : before_q & ~free_slot;
    end

    assign accepted_before[i] = before_q;
  end

  // queries, answered two cycles later
  for (genvar i = 0; i < 8; i++) begin : g_query
    assign ac_open[i] = valid[i] & ~mode_s[i] & ~earlier(ac_query_time, open_time[i]) & later(close_time[i], ac_query_time);
    assign ms_open[i] = valid[i] & mode_s[i] & ~earlier(ms_query_time, open_time[i]) & later(close_time[i], ms_query_time);
    assign earliest[i] = ac_hits[i] & ~(|(ac_hits & accepted_before[i]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_pending <= 1'b0;
      ms_pending <= 1'b0;
      ac_hits <= '0;
      ms_hits <= '0;
      ac_answer_valid <= 1'b0;
      ac_answer_hit <= 1'b0;
      ac_answer_mode <= 1'b0;
      ms_answer_valid <= 1'b0;
      ms_answer_mask <= '0;
    end else begin
      ac_pending <= ac_query_valid;
      ms_pending <= ms_query_valid;
      ac_hits <= ac_open;
      ms_hits <= ms_open;
      ac_answer_valid <= ac_pending;
      ac_answer_hit <= |ac_hits;
      ac_answer_mode <= |(earliest & mode_c);
      ms_answer_valid <= ms_pending;
      ms_answer_mask <= ms_hits;
    end
  end

  // retention sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      sweep1 <= '0;
      sweep2 <= '0;
      sweep1_valid <= 1'b0;
      expire <= 1'b0;
    end else begin
      sweep <= sweep + 3'd1;
      sweep1 <= sweep;
      sweep2 <= sweep1;
      sweep1_valid <= valid[sweep] & ~restart;
      expire <= sweep1_valid & valid[sweep1] & ~earlier(retain_limit, sweep1_close) & ((purge1 & purge_mask[sweep1]) | later(match_limit, sweep1_close));
    end
  end

  // one sweep round without the matcher's progress after a stall restart, over the entries of that moment only
  always_ff @(posedge clk) begin
    if (purge) begin
      purge_mask <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge_left <= '0;
      purge1 <= 1'b0;
      purge2 <= 1'b0;
      discarded_inc <= 1'b0;
    end else begin
      purge_left <= purge ? 4'd8 : purge_left - {3'd0, purge_left != 4'd0};
      purge1 <= purge_left != 4'd0;
      purge2 <= purge1 & purge_mask[sweep1];
      discarded_inc <= purge2 & (expire_slot != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    sweep1_close <= close_time[sweep];
    retain_limit <= next_time - RETAIN_SAMPLES;
    match_limit <= progress_time - MATCH_MARGIN;
  end

endmodule
