module srp_pulse_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        restart,
  input  logic        purge,
  input  logic [1:0]  purge_held,
  input  logic        desc_valid,
  input  logic [63:0] desc,
  input  logic [23:0] pending_time,
  input  logic        head_pop,
  output logic        desc_dropped_inc,
  output logic        head_valid,
  output logic [63:0] head_desc,
  output logic        watermark_valid,
  output logic [23:0] watermark
);

  logic [10:0] write_pointer;
  logic [10:0] fetch_pointer;
  logic [10:0] head_pointer;
  logic        write_clk;
  logic        fetch_clk;
  logic        head_clk;
  logic        full;
  logic        accept;
  logic [1:0]  idle;
  logic        fetch;
  logic [1:0]  fetch_bank;
  logic [1:0]  pop_bank;
  logic [1:0]  in_flight1;
  logic [1:0]  in_flight2;
  logic [1:0]  loaded;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [10:0] discard_count;

  // write side
  assign full = (write_pointer[10] != head_pointer[10]) & (write_pointer[9:0] == head_pointer[9:0]);
  assign accept = desc_valid & ~full;

  srp_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (restart | accept),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (restart) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 11'd1;
    end
  end

  // A purge empties the list at once and counts its descriptors, and those that the matcher held, one a cycle.
  // The list cannot fill again while the count runs, so a drop at the write side never coincides with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (restart) begin
      discard_count <= '0;
    end else if (purge) begin
      discard_count <= write_pointer - head_pointer + 11'(purge_held);
    end else if (discard_count != 11'd0) begin
      discard_count <= discard_count - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_dropped_inc <= 1'b0;
    end else begin
      desc_dropped_inc <= (desc_valid & full) | (discard_count != 11'd0);
    end
  end

  // even entries lie in bank 0 and odd ones in bank 1, so each bank's read register buffers one entry until it is popped
  assign idle = ~in_flight1 & ~in_flight2 & ~loaded;
  assign fetch = (fetch_pointer != write_pointer) & idle[fetch_pointer[0]];
  assign fetch_bank = {fetch & fetch_pointer[0], fetch & ~fetch_pointer[0]};
  assign pop_bank = {head_pop & head_pointer[0], head_pop & ~head_pointer[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight1 <= '0;
      in_flight2 <= '0;
      loaded <= '0;
    end else if (restart | purge) begin
      in_flight1 <= '0;
      in_flight2 <= '0;
      loaded <= '0;
    end else begin
      in_flight1 <= fetch_bank;
      in_flight2 <= in_flight1;
      loaded <= (loaded | in_flight2) & ~pop_bank;
    end
  end

  srp_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (restart | purge | fetch),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
    end else if (restart) begin
      fetch_pointer <= '0;
    end else if (purge) begin
      fetch_pointer <= write_pointer;
    end else begin
      fetch_pointer <= fetch_pointer + 11'd1;
    end
  end

  srp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (restart | purge | head_pop),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (restart) begin
      head_pointer <= '0;
    end else if (purge) begin
      head_pointer <= write_pointer;
    end else begin
      head_pointer <= head_pointer + 11'd1;
    end
  end

  assign head_valid = loaded[head_pointer[0]];
  assign head_desc = head_pointer[0] ? bank1_data : bank0_data;

  // the watermark lags pending_time by a cycle, which is safe because pending_time never decreases
  always_ff @(posedge clk) begin
    watermark <= pending_time;
  end

  assign watermark_valid = (write_pointer == head_pointer);

  // memories
  srp_sram_512x32 u_bank0_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (accept & ~write_pointer[0]),
    .wr_addr   (write_pointer[9:1]),
    .wr_data   (desc[31:0]),
    .rd_en     (fetch_bank[0]),
    .rd_addr   (fetch_pointer[9:1]),
    .rd_data   (bank0_data[31:0])
  );

  srp_sram_512x32 u_bank0_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (accept & ~write_pointer[0]),
    .wr_addr   (write_pointer[9:1]),
    .wr_data   (desc[63:32]),
    .rd_en     (fetch_bank[0]),
    .rd_addr   (fetch_pointer[9:1]),
    .rd_data   (bank0_data[63:32])
  );

  srp_sram_512x32 u_bank1_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (accept & write_pointer[0]),
    .wr_addr   (write_pointer[9:1]),
    .wr_data   (desc[31:0]),
    .rd_en     (fetch_bank[1]),
    .rd_addr   (fetch_pointer[9:1]),
    .rd_data   (bank1_data[31:0])
  );

  srp_sram_512x32 u_bank1_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (accept & write_pointer[0]),
    .wr_addr   (write_pointer[9:1]),
    .wr_data   (desc[63:32]),
    .rd_en     (fetch_bank[1]),
    .rd_addr   (fetch_pointer[9:1]),
    .rd_data   (bank1_data[63:32])
  );

endmodule
