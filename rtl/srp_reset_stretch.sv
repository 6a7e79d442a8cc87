module srp_reset_stretch (
  input  logic clk,
  input  logic rst_n,
  input  logic seen,
  output logic stretch,
  output logic seen_sync
);

  srp_sync u_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (seen),
    .q     (seen_sync)
  );

  // The stretch is set while the reset is low and has no reset of its own,
  // so that the other side seen during a long reset ends it before the release.
  always_ff @(posedge clk) begin
    stretch <= ~seen_sync & (~rst_n | stretch);
  end

endmodule
