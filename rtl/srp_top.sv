module srp_top (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_apb_n,

  input  logic [11:0] adc_sum,
  input  logic [11:0] adc_diff,
  input  logic [11:0] adc_ctrl,
  input  logic        adc_sign,

  input  logic        sched_valid,
  input  logic [47:0] sched_window,
  output logic        sched_ready,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // The reset stretches also read these as data, which is safe because each
  // is released on the clock of the flops that read it.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst_n;
  logic        apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        apb_reset;
  logic        apb_reset_seen;
  logic        core_reset;
  logic        core_reset_seen;
  logic        restart;

  // sample intake
  logic        sample_take;
  logic        sample_valid;
  logic [36:0] sample_data;
  logic        dropped_inc;

  // front end and pulses
  logic        sample_tick;
  logic [23:0] next_time;
  logic        as_valid;
  logic [11:0] as_value;
  logic [23:0] as_time;
  logic        as_above;
  logic        as_sign;
  logic [23:0] frontend_time;
  logic        ratio_start;
  logic [11:0] ratio_sum;
  logic [11:0] ratio_diff;
  logic        ratio_sign;
  logic        angle_valid;
  logic [15:0] angle;
  logic        ang_rd_en;
  logic [9:0]  ang_rd_addr;
  logic [15:0] ang_rd_data;
  logic        desc_valid;
  logic [63:0] desc;
  logic [23:0] pending_time;

  // pulse list
  logic        head_pop;
  logic        head_valid;
  logic [63:0] head_desc;
  logic        watermark_valid;
  logic [23:0] watermark;
  logic        desc_dropped_inc;

  // matcher
  logic        ac_query_valid;
  logic [23:0] ac_query_time;
  logic        ac_answer_valid;
  logic        ac_answer_hit;
  logic        ac_answer_mode;
  logic [23:0] progress_time;
  logic        ac_rpt_valid;
  logic        ac_rpt_ready;
  logic [63:0] ac_rpt_word0;
  logic [63:0] ac_rpt_word1;
  logic        pushed_inc;
  logic        brk_dropped_inc;
  logic        unsolicited_inc;
  logic        stall_restart;
  logic [1:0]  stall_held;

  // mode s decoder
  logic        ms_query_valid;
  logic [23:0] ms_query_time;
  logic        ms_answer_valid;
  logic [7:0]  ms_answer_mask;
  logic [7:0]  hold_mask;
  logic [191:0] win_address;
  logic        ms_rpt_valid;
  logic [63:0] ms_rpt_word0;
  logic [63:0] ms_rpt_word1;
  logic [63:0] ms_rpt_word2;
  logic        superseded_inc;

  // window intake
  logic        rejected_inc;
  logic        discarded_inc;

  // report formatter
  logic        reports_inc;
  logic        rpt_dropped_inc;

  // register access
  logic        access_request;
  logic [13:0] access_address;
  logic        access_write;
  logic [15:0] access_wdata;
  logic        access_acknowledge;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        angle_en;
  logic        angle_write;
  logic [9:0]  angle_addr;
  logic [15:0] angle_wdata;
  logic [15:0] angle_rdata;

  // register fields
  logic        sls_en;
  logic        ac_en;
  logic        modes_en;
  logic [11:0] edge_thresh;
  logic [11:0] sls_margin;
  logic [11:0] pre_thresh;
  logic [2:0]  tol_t;
  logic [11:0] tol_a;
  logic [7:0]  wide_width;
  logic [15:0] win_len_ac;
  logic [15:0] win_len_s;

  // resets
  srp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  srp_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  srp_adc_if u_adc_if (
    .clk_adc      (clk_adc),
    .clk_core     (clk_core),
    .rst_adc_n    (rst_adc_n),
    .rst_core_n   (rst_core_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .adc_sum      (adc_sum),
    .adc_diff     (adc_diff),
    .adc_ctrl     (adc_ctrl),
    .adc_sign     (adc_sign),
    .sample_take  (sample_take),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .adc_restart  (restart),
    .dropped_inc  (dropped_inc)
  );

  srp_frontend u_frontend (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_take   (sample_take),
    .sample_tick   (sample_tick),
    .next_time     (next_time),
    .edge_thresh   (edge_thresh),
    .as_valid      (as_valid),
    .as_value      (as_value),
    .as_time       (as_time),
    .as_above      (as_above),
    .as_sign       (as_sign),
    .frontend_time (frontend_time),
    .ratio_start   (ratio_start),
    .ratio_sum     (ratio_sum),
    .ratio_diff    (ratio_diff),
    .ratio_sign    (ratio_sign),
    .ang_rd_en     (ang_rd_en),
    .ang_rd_addr   (ang_rd_addr),
    .ang_rd_data   (ang_rd_data),
    .angle_valid   (angle_valid),
    .angle         (angle)
  );

  srp_pulse_det u_pulse_det (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .as_valid      (as_valid),
    .as_value      (as_value),
    .as_time       (as_time),
    .as_above      (as_above),
    .as_sign       (as_sign),
    .frontend_time (frontend_time),
    .sls_en        (sls_en),
    .sls_margin    (sls_margin),
    .wide_width    (wide_width),
    .ratio_start   (ratio_start),
    .ratio_sum     (ratio_sum),
    .ratio_diff    (ratio_diff),
    .ratio_sign    (ratio_sign),
    .angle_valid   (angle_valid),
    .angle         (angle),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .pending_time  (pending_time)
  );

  srp_pulse_list u_pulse_list (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .restart          (restart),
    .purge            (stall_restart),
    .purge_held       (stall_held),
    .desc_valid       (desc_valid),
    .desc             (desc),
    .pending_time     (pending_time),
    .head_pop         (head_pop),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .watermark_valid  (watermark_valid),
    .watermark        (watermark),
    .desc_dropped_inc (desc_dropped_inc)
  );

  srp_acmatch #(
    .MATCH_DEPTH (48)
  ) u_acmatch (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .restart          (restart),
    .scan_en          (scan_en),
    .ac_en            (ac_en),
    .tol_t            (tol_t),
    .tol_a            (tol_a),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .head_pop         (head_pop),
    .watermark_valid  (watermark_valid),
    .watermark        (watermark),
    .ac_query_valid   (ac_query_valid),
    .ac_query_time    (ac_query_time),
    .ac_answer_valid  (ac_answer_valid),
    .ac_answer_hit    (ac_answer_hit),
    .ac_answer_mode   (ac_answer_mode),
    .progress_time    (progress_time),
    .rpt_valid        (ac_rpt_valid),
    .rpt_ready        (ac_rpt_ready),
    .rpt_word0        (ac_rpt_word0),
    .rpt_word1        (ac_rpt_word1),
    .stall_restart    (stall_restart),
    .held_count       (stall_held),
    .pushed_inc       (pushed_inc),
    .brk_dropped_inc  (brk_dropped_inc),
    .unsolicited_inc  (unsolicited_inc)
  );

  srp_modes_dec u_modes_dec (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .scan_en         (scan_en),
    .modes_en        (modes_en),
    .pre_thresh      (pre_thresh),
    .as_valid        (as_valid),
    .as_value        (as_value),
    .as_time         (as_time),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .ms_query_valid  (ms_query_valid),
    .ms_query_time   (ms_query_time),
    .ms_answer_valid (ms_answer_valid),
    .ms_answer_mask  (ms_answer_mask),
    .win_address     (win_address),
    .hold_mask       (hold_mask),
    .rpt_valid       (ms_rpt_valid),
    .rpt_word0       (ms_rpt_word0),
    .rpt_word1       (ms_rpt_word1),
    .rpt_word2       (ms_rpt_word2),
    .superseded_inc  (superseded_inc)
  );

  srp_window u_window (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .purge           (stall_restart),
    .scan_en         (scan_en),
    .sched_valid     (sched_valid),
    .sched_window    (sched_window),
    .sched_ready     (sched_ready),
    .next_time       (next_time),
    .win_len_ac      (win_len_ac),
    .win_len_s       (win_len_s),
    .ac_query_valid  (ac_query_valid),
    .ac_query_time   (ac_query_time),
    .ac_answer_valid (ac_answer_valid),
    .ac_answer_hit   (ac_answer_hit),
    .ac_answer_mode  (ac_answer_mode),
    .ms_query_valid  (ms_query_valid),
    .ms_query_time   (ms_query_time),
    .ms_answer_valid (ms_answer_valid),
    .ms_answer_mask  (ms_answer_mask),
    .progress_time   (progress_time),
    .hold_mask       (hold_mask),
    .win_address     (win_address),
    .rejected_inc    (rejected_inc),
    .discarded_inc   (discarded_inc)
  );

  srp_report u_report (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .ac_valid        (ac_rpt_valid),
    .ac_ready        (ac_rpt_ready),
    .ac_word0        (ac_rpt_word0),
    .ac_word1        (ac_rpt_word1),
    .ms_valid        (ms_rpt_valid),
    .ms_word0        (ms_rpt_word0),
    .ms_word1        (ms_rpt_word1),
    .ms_word2        (ms_rpt_word2),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .reports_inc     (reports_inc),
    .rpt_dropped_inc (rpt_dropped_inc)
  );

  srp_apb u_apb (
    .clk               (clk_apb),
    .rst_n             (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (access_request),
    .address           (access_address),
    .write             (access_write),
    .wdata             (access_wdata),
    .acknowledge       (access_acknowledge),
    .rdata             (access_rdata),
    .error             (access_error),
    .apb_reset         (apb_reset),
    .apb_reset_seen    (apb_reset_seen),
    .core_reset        (core_reset),
    .core_reset_seen   (core_reset_seen)
  );

  srp_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (access_request),
    .address           (access_address),
    .write             (access_write),
    .wdata             (access_wdata),
    .acknowledge       (access_acknowledge),
    .rdata             (access_rdata),
    .error             (access_error),
    .apb_reset         (apb_reset),
    .apb_reset_seen    (apb_reset_seen),
    .core_reset        (core_reset),
    .core_reset_seen   (core_reset_seen),
    .angle_en          (angle_en),
    .angle_write       (angle_write),
    .angle_addr        (angle_addr),
    .angle_wdata       (angle_wdata),
    .angle_rdata       (angle_rdata),
    .sample_tick       (sample_tick),
    .next_time         (next_time),
    .dropped_inc       (dropped_inc),
    .desc_dropped_inc  (desc_dropped_inc),
    .pushed_inc        (pushed_inc),
    .rejected_inc      (rejected_inc),
    .discarded_inc     (discarded_inc),
    .reports_inc       (reports_inc),
    .rpt_dropped_inc   (rpt_dropped_inc),
    .brk_dropped_inc   (brk_dropped_inc),
    .superseded_inc    (superseded_inc),
    .unsolicited_inc   (unsolicited_inc),
    .sls_en            (sls_en),
    .ac_en             (ac_en),
    .modes_en          (modes_en),
    .edge_thresh       (edge_thresh),
    .sls_margin        (sls_margin),
    .pre_thresh        (pre_thresh),
    .tol_t             (tol_t),
    .tol_a             (tol_a),
    .wide_width        (wide_width),
    .win_len_ac        (win_len_ac),
    .win_len_s         (win_len_s)
  );

  srp_angle_table u_angle_table (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .rw_en       (angle_en),
    .rw_write    (angle_write),
    .rw_addr     (angle_addr),
    .rw_wdata    (angle_wdata),
    .rw_rdata    (angle_rdata),
    .ang_rd_en   (ang_rd_en),
    .ang_rd_addr (ang_rd_addr),
    .ang_rd_data (ang_rd_data)
  );

  assign scan_out = '0;

endmodule
