module srp_acmatch_bypass_check #(
  parameter int N = 48,
  parameter int ENTRY = 10
) (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [2:0]   state,
  input logic         current_valid,
  input logic         advance,
  input logic [N-1:0] insert_slot,
  input logic [N-1:0] valid,
  input logic [N-1:0] band_hit,
  input logic [N-1:0] amplitude_hit,
  input logic         candidate_current,
  input logic [23:0]  entry_time [N],
  input logic [11:0]  entry_amplitude [N],
  input logic [3:0]   entry_flags [N],
  input logic [23:0]  current_time,
  input logic [11:0]  current_amplitude,
  input logic [3:0]   current_flags
);

  // codes of the matcher's state_t
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_DECODE = 3'd2;
  localparam logic [2:0] S_INSERT = 3'd5;

  logic started = 1'b0;

  // start from reset
  always @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (!scan_en);
  end

  // state machine
  always_comb begin
    if (started) begin
      assert (state <= S_INSERT);
      assert (state != S_IDLE || !current_valid);
      assert (state == S_IDLE || state == S_DECODE || current_valid);
    end
  end

  // one window entry, 10 for the drawn mutant
  logic written;
  logic compare;

  assign written = valid[ENTRY] && entry_time[ENTRY] == current_time && entry_amplitude[ENTRY] == current_amplitude
                 && entry_flags[ENTRY] == current_flags;
  assign compare = band_hit[ENTRY] && amplitude_hit[ENTRY] && !entry_flags[ENTRY][3];

  always_comb begin
    if (started) begin
      if (state == S_INSERT && insert_slot[ENTRY]) assert (valid[ENTRY]);
      if ((state == S_IDLE || (state == S_DECODE && !current_valid)) && insert_slot[ENTRY]) assert (written);

      // the case that decides: a descriptor enters the pick stage outside the insert cycle
      if (advance && state != S_INSERT && insert_slot[ENTRY]) assert (candidate_current == compare);
    end
  end

endmodule

bind srp_acmatch srp_acmatch_bypass_check #(.N(N)) bypass_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .scan_en           (scan_en),
  .state             (state),
  .current_valid     (current_valid),
  .advance           (advance),
  .insert_slot       (insert_slot),
  .valid             (valid),
  .band_hit          (band_hit),
  .amplitude_hit     (amplitude_hit),
  .candidate_current (candidate_current),
  .entry_time        (entry_time),
  .entry_amplitude   (entry_amplitude),
  .entry_flags       (entry_flags),
  .current_time      (current_time),
  .current_amplitude (current_amplitude),
  .current_flags     (current_flags)
);
