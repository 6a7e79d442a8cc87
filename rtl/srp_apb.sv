module srp_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // byte address bits 1:0 are ignored and no register field lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [13:0] address,
  output logic        write,
  output logic [15:0] wdata,
  input  logic        acknowledge,
  input  logic [31:0] rdata,
  input  logic        error,

  output logic        apb_reset,
  input  logic        apb_reset_seen,
  input  logic        core_reset,
  output logic        core_reset_seen
);

  logic apb_stretch;
  logic apb_reset_seen_sync;
  logic apb_hold;
  logic acknowledge_sync;
  logic core_in_reset;
  logic releasing;
  logic idle;
  logic access;
  logic start;
  logic refuse;
  logic complete;
  logic hold_clk;
  logic prdata_clk;

  // apb reset, held until the core side of the handshake is cleared
  srp_reset_stretch u_apb_stretch (
    .clk       (clk),
    .rst_n     (rst_n),
    .seen      (apb_reset_seen),
    .stretch   (apb_stretch),
    .seen_sync (apb_reset_seen_sync)
  );

  assign apb_reset = ~rst_n | apb_stretch;
  assign apb_hold = apb_stretch | apb_reset_seen_sync;

  // handshake and core state
  srp_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  srp_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  always_ff @(posedge clk) begin
    core_reset_seen <= core_in_reset;
  end

  // access phase
  assign idle = ~request & ~releasing;
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign start = access & idle & ~core_in_reset & ~apb_hold;
  assign refuse = access & idle & core_in_reset;
  assign complete = request & acknowledge_sync;

  // four-phase request and acknowledge
  // A core reset drops the request, and a stale acknowledge is still waited out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      request <= ~core_in_reset & (start | (request & ~acknowledge_sync));
      releasing <= acknowledge_sync & (request | releasing);
    end
  end

  // held until the acknowledge falls
  srp_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address <= apb_paddr[15:2];
    write <= apb_pwrite;
    wdata <= apb_pwdata[15:0];
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete | refuse;
      apb_pslverr <= refuse | (complete & error);
    end
  end

  srp_clock_gate u_prdata_gate (
    .clk     (clk),
    .enable  (complete | refuse),
    .scan_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= refuse ? 32'h0 : rdata;
  end

endmodule
