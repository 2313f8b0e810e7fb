// State memory of 512 x 32 bits on one sky130 OpenRAM macro, writing on port 0 and reading on port 1.
module rcu_sram_state (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = ~write;
  assign read_select_n = ~read;

  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    // WRITE PORT
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (wdata),
    .dout0  (),

    // READ PORT
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (rdata)
  );

endmodule
