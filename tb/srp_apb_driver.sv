module srp_apb_driver (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import srp_bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 200;

  bit          busy;
  bit          last_cut;
  int          last_cycles;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    busy = 0;
    last_cut = 0;
    last_cycles = 0;
  end

  // with now set, the setup phase is driven at once, so that the next edge samples it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
                        output logic [31:0] read_data, output bit error);
    int cycles;
    if (busy) fail("overlapping accesses in the bench");
    busy = 1;
    last_cut = 0;
    read_data = '0;
    error = 0;
    if (!now) begin
      @(posedge clk_apb);
      #1ns;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge clk_apb);
    #1ns;
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge clk_apb);
      if (!rst_apb_n) begin
        last_cut = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %04h never completed", address));
        break;
      end
    end
    last_cycles = cycles;
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1, address, data, 0, unused, error);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit error);
    access(0, address, 32'h0, 0, data, error);
  endtask

  // no completion outside an access phase
  always @(posedge clk_apb) begin
    if (rst_apb_n && apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
  end

endmodule
