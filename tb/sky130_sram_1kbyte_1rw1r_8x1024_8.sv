module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  // output hold and access time in ns, as the kit's model has them
  localparam int HOLD = 1;
  localparam int ACCESS = 3;

  logic [7:0] memory [1024];
  logic       select0;
  logic       write0;
  logic       mask0;
  logic [9:0] address0;
  logic [7:0] data0;
  logic       select1;
  logic [9:0] address1;
  bit         started;

  initial started = 0;

  // both ports register their inputs at the rising edge
  always @(posedge clk0) begin
    select0 = ~csb0;
    write0 = ~web0;
    mask0 = wmask0[0];
    address0 = addr0;
    data0 = din0;
    #(HOLD) dout0 = 'x;
  end

  // The macro's read data is undefined when the read port reads the word that the other port writes in the
  // same cycle, so that must never happen. Accesses before the first cycle with both ports idle are taken as
  // the state before reset and are not judged.
  always @(posedge clk1) begin
    select1 = ~csb1;
    address1 = addr1;
    if (csb0 && csb1) started = 1;
    if (started) begin
      assert (csb0 || web0 || csb1 || addr0 != addr1)
        else $error("angle table macro %m: read and write of word %0d in one cycle", addr1);
    end
    #(HOLD) dout1 = 'x;
  end

  // read, then write, at the falling edge
  always @(negedge clk0) begin
    if (select0 && !write0) dout0 <= #(ACCESS) memory[address0];
    if (select0 && write0 && mask0) memory[address0] = data0;
  end

  always @(negedge clk1) begin
    if (select1) dout1 <= #(ACCESS) memory[address1];
  end

endmodule
