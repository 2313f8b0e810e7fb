// Four banks of track state, written on port A and read on port B.
module rcu_state_mem
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // PORT A
  input  logic [3:0] write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [3:0][31:0] write_data,

  // PORT B
  input  logic [3:0] read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [3:0][31:0] read_data            // valid three cycles after the request
);

  // REQUEST REGISTERS
  // Every memory input comes straight from a flip-flop, so the request muxes stay out of the
  // memory's setup window.
  logic [3:0] write_enable_q;
  logic [ADDR_WIDTH-1:0] write_address_q;
  logic [3:0][31:0] write_data_q;
  logic [3:0] read_enable_q;
  logic [ADDR_WIDTH-1:0] read_address_q;

  logic read_late;                              // a read's data leaves the macro this cycle

  // The enables clear on the clock rather than at once, so that a core reset never moves them
  // inside the memory's setup or hold window.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_enable_q <= '0;
      read_enable_q <= '0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_late <= 1'b0;
    end else begin
      read_late <= (read_enable_q != 4'b0000);
    end
  end

  // DATA CLOCK
  // The request and read data registers are clocked only in the cycles that take a request or
  // a read's data. Port B's data is used three cycles after its request and at no other time.
  logic data_enable;
  logic data_clk;

  assign data_enable = (write_enable != 4'b0000) || (read_enable != 4'b0000) || read_late;

  rcu_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst_n && !scan_en && !data_enable) begin
      assert (write_enable == 4'b0000 && read_enable == 4'b0000 && !read_late)
        else $error("state memory data gate closed while a request or read data arrives");
    end
  end

  always_ff @(posedge data_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_address_q <= read_address;
  end

  // BANKS
  // The read data is captured with no logic in front, since the memory's clock-to-output time
  // takes most of the cycle.
  logic [3:0][31:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rcu_sram_state u_sram (
      .clk(core_clk),
      .write(write_enable_q[bank]),
      .write_addr(write_address_q),
      .wdata(write_data_q[bank]),
      .read(read_enable_q[bank]),
      .read_addr(read_address_q),
      .rdata(bank_data[bank])
    );
  end

  always_ff @(posedge data_clk) begin
    read_data <= bank_data;
  end

  // MEMORY INPUT CHECK
  // Both enables must hold from one edge to the next, as the requests gave them at the edge before.
  assert property (@(posedge core_clk)
      $past(core_rst_n) !== 1'b1 || write_enable_q === $past(write_enable))
    else $error("a state memory write enable moved between clock edges");

  assert property (@(posedge core_clk)
      $past(core_rst_n) !== 1'b1 || read_enable_q === $past(read_enable))
    else $error("a state memory read enable moved between clock edges");

endmodule
