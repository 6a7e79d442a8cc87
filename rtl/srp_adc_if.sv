module srp_adc_if (
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        rst_adc_n,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] adc_sum,
  input  logic [11:0] adc_diff,
  input  logic [11:0] adc_ctrl,
  input  logic        adc_sign,
  input  logic        sample_take,
  output logic        sample_valid,
  output logic [36:0] sample_data,
  output logic        adc_restart,
  output logic        dropped_inc
);

  logic        adc_rst_n;
  logic        adc_stretch;
  logic        adc_reset;
  logic        adc_in_reset;
  logic        adc_reset_seen;
  logic        core_in_reset;
  logic        core_stretch;
  logic        core_stretch_sync;
  logic        core_clear;
  logic        core_reset_seen;
  logic        core_reset_seen_sync;
  logic        core_hold;
  logic        write_enable;
  logic        drain;
  logic        empty;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary;
  logic [3:0]  write_next;
  logic [3:0]  read_gray_adc;
  logic        full;
  logic [2:0]  drop_gray;
  logic [2:0]  drop_binary;
  logic [2:0]  drop_next;
  logic [36:0] entry [8];
  logic [3:0]  read_gray;
  logic [3:0]  read_binary;
  logic [3:0]  read_next;
  logic [3:0]  write_gray_core;
  logic [2:0]  drop_gray_core;
  logic [2:0]  drop_binary_core;
  logic [2:0]  drop_seen;

  // adc reset
  srp_reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_n_in  (rst_adc_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // The ADC writes again from its own release without waiting for the
  // core's acknowledge to fall, because it clears nothing that the core reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        adc_reset_seen_sync;
  /* verilator lint_on UNUSEDSIGNAL */

  srp_reset_stretch u_adc_stretch (
    .clk       (clk_adc),
    .rst_n     (adc_rst_n),
    .seen      (adc_reset_seen),
    .stretch   (adc_stretch),
    .seen_sync (adc_reset_seen_sync)
  );

  assign adc_reset = ~adc_rst_n | adc_stretch;

  // core reset seen from the adc side
  // The raw port only holds the writes, so that writing resumes at the third
  // clk_adc edge after rst_core_n rises. The pointers are cleared by the
  // stretch, whose acknowledge the core waits for, and by the raw port only
  // while the ADC side is in reset too, which sets them up at power-up.
  srp_sync u_core_reset_sync (
    .clk   (clk_adc),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (core_in_reset)
  );

  srp_sync u_core_stretch_sync (
    .clk   (clk_adc),
    .rst_n (1'b1),
    .d     (core_stretch),
    .q     (core_stretch_sync)
  );

  assign core_clear = core_stretch_sync | (core_in_reset & ~adc_rst_n);

  // the acknowledge stays up while the raw port holds the writes after a clear
  always_ff @(posedge clk_adc) begin
    core_reset_seen <= core_clear | (core_in_reset & core_reset_seen);
  end

  // write side
  assign write_enable = adc_rst_n & ~adc_stretch & ~core_in_reset & ~core_stretch_sync;
  assign write_binary = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray};
  assign write_next = write_binary + 4'd1;
  assign full = (write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]});

  assign drop_binary = {drop_gray[2], ^drop_gray[2:1], ^drop_gray};
  assign drop_next = drop_binary + 3'd1;

  // An ADC reset leaves the pointers as they are and only stops the writes,
  // so that the core never sees a pointer jump while it reads.
  always_ff @(posedge clk_adc) begin
    if (core_clear) begin
      write_gray <= '0;
      drop_gray <= '0;
    end else if (write_enable & full) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end else if (write_enable) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [36:0] word;

    srp_clock_gate u_entry_gate (
      .clk     (clk_adc),
      .enable  (write_enable & ~full & (write_binary[2:0] == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {adc_sign, adc_ctrl, adc_diff, adc_sum};
    end

    assign entry[i] = word;
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    srp_sync u_sync (
      .clk   (clk_adc),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_adc[i])
    );
  end

  // core reset, held until the adc side has cleared its pointers
  srp_reset_stretch u_core_stretch (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .seen      (core_reset_seen),
    .stretch   (core_stretch),
    .seen_sync (core_reset_seen_sync)
  );

  assign core_hold = core_stretch | core_reset_seen_sync;

  // adc reset seen from the core side
  srp_sync u_adc_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (adc_reset),
    .q     (adc_in_reset)
  );

  always_ff @(posedge clk_core) begin
    adc_reset_seen <= adc_in_reset & empty;
  end

  assign adc_restart = adc_in_reset;

  // read side
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    srp_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  assign read_binary = {read_gray[3], ^read_gray[3:2], ^read_gray[3:1], ^read_gray};
  assign read_next = read_binary + 4'd1;
  assign empty = (read_gray == write_gray_core);

  // samples written before an adc reset are dropped during the restart
  assign drain = adc_in_reset & ~core_hold & ~empty;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray <= '0;
    end else if (sample_take | drain) begin
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign sample_valid = ~core_hold & ~adc_in_reset & ~empty;
  assign sample_data = entry[read_binary[2:0]];

  // dropped samples
  for (genvar i = 0; i < 3; i++) begin : g_drop_sync
    srp_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_core[i])
    );
  end

  assign drop_binary_core = {drop_gray_core[2], ^drop_gray_core[2:1], ^drop_gray_core};
  assign dropped_inc = ~core_hold & (drop_binary_core != drop_seen);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= '0;
    end else if (dropped_inc) begin
      drop_seen <= drop_seen + 3'd1;
    end
  end

endmodule
