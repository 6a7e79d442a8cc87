module srp_report_monitor (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready
);

  import srp_model_pkg::*;
  import srp_bench_pkg::*;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLD
  } ready_policy_t;

  // set at its declaration, so that a run may choose another policy at time 0
  ready_policy_t policy = READY_ALWAYS;
  logic [63:0] words[REPORT_WORDS];
  int          word_count;
  int          report_length;
  bit          reset_in_report;
  int          partial_dropped;
  int          hold_after;
  bit          held_in_report;
  bit          stalled;
  logic [63:0] stalled_data;
  srp_random   ready_random;

  initial begin
    rpt_ready = 1'b1;
    word_count = 0;
    report_length = 0;
    reset_in_report = 0;
    partial_dropped = 0;
    hold_after = 0;
    held_in_report = 0;
    stalled = 0;
    stalled_data = '0;
    ready_random = new(11);
    foreach (words[i]) words[i] = '0;
  end

  // take this many words of the next Mode S report, then hold rpt_ready low
  function automatic void hold_inside_modes(int taken);
    hold_after = taken;
    held_in_report = 0;
  endfunction

  // Report boundaries come from the first-word mark alone, never from a count restarted at reset.
  // A mark inside a report is legal only after a core reset, and the partial report is then dropped.
  function automatic void take(logic [63:0] word);
    if (first_word(word) && word_count > 0) begin
      checks++;
      if (!reset_in_report) fail($sformatf("first-word mark in word %0d of a report: %016h", word_count, word));
      partial_dropped++;
      word_count = 0;
    end

    if (word_count == 0) begin
      reset_in_report = 0;
      if (!first_word(word)) begin
        fail($sformatf("report starts with a word that has no first-word mark: %016h", word));
        return;
      end
      report_length = words_of_type(word_type(word));
      if (report_length == 0) report_length = 1;
    end

    words[word_count] = word;
    word_count++;
    if (hold_after > 0 && word_count == hold_after && word_type(words[0]) >= REPORT_MODES_SHORT) begin
      hold_after = 0;
      held_in_report = 1;
      policy = READY_HOLD;
    end
    if (word_count == report_length) begin
      scoreboard.receive(words, report_length);
      word_count = 0;
      foreach (words[i]) words[i] = '0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (rpt_valid) fail("rpt_valid high during a core reset");
      if (word_count > 0) reset_in_report = 1;
      stalled = 0;
    end else begin

      // a word once presented stays until it is taken
      if (stalled && (!rpt_valid || rpt_data !== stalled_data)) fail("report word withdrawn or changed before it was taken");
      stalled = rpt_valid && !rpt_ready;
      stalled_data = rpt_data;

      if (rpt_valid && rpt_ready) take(rpt_data);
    end

    #1ns;
    case (policy)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_RANDOM: rpt_ready = ready_random.chance(70);
      READY_HOLD: rpt_ready = 1'b0;
    endcase
  end

endmodule
