module srp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [13:0] address,
  input  logic        write,
  input  logic [15:0] wdata,
  output logic        acknowledge,
  output logic [31:0] rdata,
  output logic        error,

  input  logic        apb_reset,
  output logic        apb_reset_seen,
  output logic        core_reset,
  input  logic        core_reset_seen,

  output logic        angle_en,
  output logic        angle_write,
  output logic [9:0]  angle_addr,
  output logic [15:0] angle_wdata,
  input  logic [15:0] angle_rdata,

  input  logic        sample_tick,
  input  logic [23:0] next_time,
  input  logic        dropped_inc,
  input  logic        desc_dropped_inc,
  input  logic        pushed_inc,
  input  logic        rejected_inc,
  input  logic        discarded_inc,
  input  logic        reports_inc,
  input  logic        rpt_dropped_inc,
  input  logic        brk_dropped_inc,
  input  logic        superseded_inc,
  input  logic        unsolicited_inc,

  output logic        sls_en,
  output logic        ac_en,
  output logic        modes_en,
  output logic [11:0] edge_thresh,
  output logic [11:0] sls_margin,
  output logic [11:0] pre_thresh,
  output logic [2:0]  tol_t,
  output logic [11:0] tol_a,
  output logic [7:0]  wide_width,
  output logic [15:0] win_len_ac,
  output logic [15:0] win_len_s
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_5001;

  // word addresses
  localparam logic [13:0] ADDR_ID = 14'd0;
  localparam logic [13:0] ADDR_CTRL = 14'd1;
  localparam logic [13:0] ADDR_EDGE_THRESH = 14'd2;
  localparam logic [13:0] ADDR_SLS_MARGIN = 14'd3;
  localparam logic [13:0] ADDR_PRE_THRESH = 14'd4;
  localparam logic [13:0] ADDR_TOL_T = 14'd5;
  localparam logic [13:0] ADDR_TOL_A = 14'd6;
  localparam logic [13:0] ADDR_WIDE_WIDTH = 14'd7;
  localparam logic [13:0] ADDR_WIN_LEN_AC = 14'd8;
  localparam logic [13:0] ADDR_WIN_LEN_S = 14'd9;
  localparam logic [13:0] ADDR_CNT_SAMPLES = 14'd16;
  localparam logic [13:0] ADDR_CNT_LAST = 14'd26;
  localparam int COUNTERS = 10;

  logic                  apb_in_reset;
  logic                  core_stretch;
  logic                  core_reset_seen_sync;
  logic                  core_hold;
  logic                  request_sync;
  logic                  capture;
  logic                  execute;
  logic [2:0]            read_wait;
  logic                  capture_clk;
  logic [13:0]           address_q;
  logic                  write_q;
  logic [15:0]           wdata_q;
  logic                  angle_hit;
  logic                  counter_hit;
  logic                  mapped;
  logic                  register_write;
  logic [31:0]           register_value;
  logic                  rdata_clk;
  logic                  time_wrap;
  logic [7:0]            samples_high;
  logic [COUNTERS-1:0]   increments;
  logic [31:0]           counts [COUNTERS];

  // core reset, held until the apb side of the handshake is cleared
  srp_reset_stretch u_core_stretch (
    .clk       (clk),
    .rst_n     (rst_n),
    .seen      (core_reset_seen),
    .stretch   (core_stretch),
    .seen_sync (core_reset_seen_sync)
  );

  assign core_reset = ~rst_n | core_stretch;
  assign core_hold = core_stretch | core_reset_seen_sync;

  // apb reset seen from the core side
  srp_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_reset),
    .q     (apb_in_reset)
  );

  always_ff @(posedge clk) begin
    apb_reset_seen <= apb_in_reset;
  end

  // request from the apb side
  srp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync & ~execute & ~(|read_wait) & ~acknowledge & ~core_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      read_wait <= '0;
      acknowledge <= 1'b0;
    end else if (apb_in_reset) begin
      execute <= 1'b0;
      read_wait <= '0;
      acknowledge <= 1'b0;
    end else begin
      execute <= capture;
      read_wait <= {read_wait[1:0], execute & angle_hit & ~write_q};
      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        acknowledge <= (execute & ~(angle_hit & ~write_q)) | read_wait[2];
      end
    end
  end

  // access held in the core while it executes
  srp_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q <= address;
    write_q <= write;
    wdata_q <= wdata;
  end

  // address decode
  assign angle_hit = address_q[13:10] == 4'b0001;
  assign counter_hit = (address_q >= ADDR_CNT_SAMPLES) & (address_q <= ADDR_CNT_LAST);
  assign mapped = (address_q <= ADDR_WIN_LEN_S) | counter_hit | angle_hit;
  assign register_write = execute & write_q;

  // control fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sls_en <= 1'b1;
      ac_en <= 1'b1;
      modes_en <= 1'b1;
    end else if (register_write & (address_q == ADDR_CTRL)) begin
      sls_en <= wdata_q[0];
      ac_en <= wdata_q[1];
      modes_en <= wdata_q[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tol_t <= 3'd2;
    end else if (register_write & (address_q == ADDR_TOL_T)) begin
      tol_t <= wdata_q[2:0];
    end
  end

  srp_field #(.WIDTH(12), .RESET(16'd64)) u_edge_thresh (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_EDGE_THRESH)),
    .value   (wdata_q[11:0]),
    .field   (edge_thresh)
  );

  srp_field #(.WIDTH(12), .RESET(16'd32)) u_sls_margin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_SLS_MARGIN)),
    .value   (wdata_q[11:0]),
    .field   (sls_margin)
  );

  srp_field #(.WIDTH(12), .RESET(16'd64)) u_pre_thresh (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_PRE_THRESH)),
    .value   (wdata_q[11:0]),
    .field   (pre_thresh)
  );

  srp_field #(.WIDTH(12), .RESET(16'd256)) u_tol_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_TOL_A)),
    .value   (wdata_q[11:0]),
    .field   (tol_a)
  );

  srp_field #(.WIDTH(8), .RESET(16'd14)) u_wide_width (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_WIDE_WIDTH)),
    .value   (wdata_q[7:0]),
    .field   (wide_width)
  );

  srp_field #(.WIDTH(16), .RESET(16'd800)) u_win_len_ac (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_WIN_LEN_AC)),
    .value   (wdata_q),
    .field   (win_len_ac)
  );

  srp_field #(.WIDTH(16), .RESET(16'd3000)) u_win_len_s (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (register_write & (address_q == ADDR_WIN_LEN_S)),
    .value   (wdata_q),
    .field   (win_len_s)
  );

  // sample count above the sample counter, which advances on the same edge
  assign time_wrap = sample_tick & (&next_time);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_high <= '0;
    end else begin
      samples_high <= samples_high + {7'd0, time_wrap};
    end
  end

  // status counters, in address order after CNT_SAMPLES
  assign increments = {
    unsolicited_inc,
    superseded_inc,
    brk_dropped_inc,
    rpt_dropped_inc,
    reports_inc,
    discarded_inc,
    rejected_inc,
    pushed_inc,
    desc_dropped_inc,
    dropped_inc
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    srp_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (increments[i]),
      .count     (counts[i])
    );
  end

  // read data
  always_comb begin
    case (address_q)
      ADDR_ID:          register_value = BLOCK_ID;
      ADDR_CTRL:        register_value = {29'd0, modes_en, ac_en, sls_en};
      ADDR_EDGE_THRESH: register_value = {20'd0, edge_thresh};
      ADDR_SLS_MARGIN:  register_value = {20'd0, sls_margin};
      ADDR_PRE_THRESH:  register_value = {20'd0, pre_thresh};
      ADDR_TOL_T:       register_value = {29'd0, tol_t};
      ADDR_TOL_A:       register_value = {20'd0, tol_a};
      ADDR_WIDE_WIDTH:  register_value = {24'd0, wide_width};
      ADDR_WIN_LEN_AC:  register_value = {16'd0, win_len_ac};
      ADDR_WIN_LEN_S:   register_value = {16'd0, win_len_s};
      ADDR_CNT_SAMPLES: register_value = {samples_high, next_time};
      default:          register_value = 32'd0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (address_q == ADDR_CNT_SAMPLES + 14'(i + 1)) begin
        register_value = counts[i];
      end
    end
  end

  srp_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (execute | read_wait[2]),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_wait[2] ? {16'd0, angle_rdata} : register_value;
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      error <= ~mapped;
    end
  end

  // angle table port
  assign angle_en = execute & angle_hit;
  assign angle_write = write_q;
  assign angle_addr = address_q[9:0];
  assign angle_wdata = wdata_q;

endmodule
