// Checksum memory of 512 x 16 bits on the low half of one sky130 OpenRAM macro.
module rcu_sram_checksum (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        select_n;
  logic        write_n;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] word;            // upper half unused
  // verilator lint_on UNUSEDSIGNAL

  assign select_n = ~(read | write);
  assign write_n = ~write;

  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b0011),
    .addr0  (addr),
    .din0   ({16'd0, wdata}),
    .dout0  (word),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  assign rdata = word[15:0];

endmodule
