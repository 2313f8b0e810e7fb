// Weight memory of 512 x 64 bits on two sky130 OpenRAM macros, one for each 32-bit half.
module rcu_sram_weight (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic select_n;
  logic write_n;

  assign select_n = ~(read | write);
  assign write_n = ~write;

  // Reads and writes both use port 0, so the wrapper is single-port like the IHP macro. Read data
  // appears after the falling edge and is taken by the caller's register on the next rising edge.

  // verilator lint_off PINCONNECTEMPTY
  // LOW HALF
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // HIGH HALF
  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
