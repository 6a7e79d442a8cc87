module srp_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        ac_valid,
  output logic        ac_ready,
  // the requests carry a 4-bit type and zero padding, which the queue words do not
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ac_word0,
  input  logic [63:0] ac_word1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ms_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ms_word0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] ms_word1,
  input  logic [63:0] ms_word2,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  output logic        reports_inc,
  output logic        rpt_dropped_inc
);

  localparam logic [8:0] QUEUE_WORDS = 9'd256;

  logic        ac_full;
  logic        ac_take;
  logic        ac_clk;
  logic [58:0] ac_head;
  logic [41:0] ac_code;
  logic        ms_pending;
  logic        ms_clk;
  logic [62:0] ms_head;
  logic [111:0] ms_message;
  logic [15:0] ms_angle;

  logic        writing;
  logic        write_ms;
  logic [1:0]  word_index;
  logic        last_word;
  logic        room_ms;
  logic        room_ac;
  logic        start_ms;
  logic        start_ac;
  logic        drop_ms;
  logic [63:0] write_data;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  stored;
  logic        pointer_clk;

  logic        issue;
  logic [2:0]  in_flight;
  logic        credit;
  logic [63:0] read_data;
  logic        head_free;
  logic        head_load;
  logic        head_clk;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [63:0] skid_data;

  // matcher slice
  assign ac_ready = ~ac_full;
  assign ac_take = ac_valid & ~ac_full;

  srp_clock_gate u_ac_gate (
    .clk     (clk),
    .enable  (ac_take),
    .scan_en (scan_en),
    .gclk    (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    ac_head <= ac_word0[62:4];
    ac_code <= ac_word1[63:22];
  end

  // decoder slice
  // The decoder sends at most one report per message, so the slice is written or dropped long
  // before the next report arrives and needs no busy check.
  srp_clock_gate u_ms_gate (
    .clk     (clk),
    .enable  (ms_valid),
    .scan_en (scan_en),
    .gclk    (ms_clk)
  );

  always_ff @(posedge ms_clk) begin
    ms_head <= ms_word0[62:0];
    ms_message <= {ms_word1, ms_word2[63:16]};
    ms_angle <= ms_word2[15:0];
  end

  // admission and word writes
  assign room_ms = stored <= QUEUE_WORDS - 9'd4;
  assign room_ac = stored <= QUEUE_WORDS - 9'd2;
  assign start_ms = ~writing & ms_pending & room_ms;
  assign drop_ms = ~writing & ms_pending & ~room_ms;
  assign start_ac = ~writing & ~ms_pending & ac_full & room_ac;
  assign last_word = write_ms ? (word_index == 2'd3) : (word_index == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_full <= 1'b0;
      ms_pending <= 1'b0;
      writing <= 1'b0;
      write_ms <= 1'b0;
      word_index <= '0;
      reports_inc <= 1'b0;
      rpt_dropped_inc <= 1'b0;
    end else begin
      ac_full <= ac_take | (ac_full & ~(writing & ~write_ms & last_word));
      ms_pending <= ms_valid | (ms_pending & ~drop_ms & ~(writing & write_ms & last_word));
      writing <= start_ms | start_ac | (writing & ~last_word);
      if (~writing) begin
        write_ms <= start_ms;
        word_index <= '0;
      end else begin
        word_index <= word_index + 2'd1;
      end
      reports_inc <= start_ms | start_ac;
      rpt_dropped_inc <= drop_ms;
    end
  end

  // queue words, bit 63 marks the first word of a report
  always_comb begin
    case ({write_ms, word_index})
      3'b000:  write_data = {1'b1, ac_head, 4'd0};
      3'b001:  write_data = {1'b0, ac_code, 21'd0};
      3'b100:  write_data = {1'b1, ms_head};
      3'b101:  write_data = {1'b0, ms_message[111:49]};
      3'b110:  write_data = {1'b0, ms_message[48:0], 14'd0};
      default: write_data = {48'd0, ms_angle};
    endcase
  end

  // queue pointers and fill
  srp_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (writing | issue | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
    end else begin
      write_addr <= write_addr + {7'd0, writing};
      read_addr <= read_addr + {7'd0, issue};
      case ({writing, issue})
        2'b10:   stored <= stored + 9'd1;
        2'b01:   stored <= stored - 9'd1;
        default: stored <= stored;
      endcase
    end
  end

  srp_sram_256x32 u_queue_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (writing),
    .wr_addr   (write_addr),
    .wr_data   (write_data[31:0]),
    .rd_en     (issue),
    .rd_addr   (read_addr),
    .rd_data   (read_data[31:0])
  );

  srp_sram_256x32 u_queue_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (writing),
    .wr_addr   (write_addr),
    .wr_data   (write_data[63:32]),
    .rd_en     (issue),
    .rd_addr   (read_addr),
    .rd_data   (read_data[63:32])
  );

  // queue reads
  // A read is issued only when the output buffer has room for it and for every read in flight,
  // so the port carries at most two words in five cycles.
  assign credit = (4'(rpt_valid) + 4'(skid_valid) + 4'(in_flight[0]) + 4'(in_flight[1]) + 4'(in_flight[2])) < 4'd2;
  assign issue = (stored != 9'd0) & credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[1:0], issue};
    end
  end

  // output buffer
  // rpt_ready feeds only the enables and the two valid flags, because its input budget leaves
  // little time.
  assign head_free = ~rpt_valid | rpt_ready;
  assign head_load = head_free & (skid_valid | in_flight[2]);
  assign skid_load = in_flight[2] & (skid_valid | ~head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rpt_valid <= ~head_free | skid_valid | in_flight[2];
      skid_valid <= skid_load | (skid_valid & ~head_free);
    end
  end

  srp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rpt_data <= skid_valid ? skid_data : read_data;
  end

  srp_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

endmodule
