// The top's registers on the ports of one partition.
module rcu_top_port
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // BROADCAST
  input  logic bcast_valid,
  input  logic bcast_first,
  input  logic bcast_last,
  input  logic [ADDR_WIDTH-1:0] bcast_addr,
  input  logic [7:0] bcast_elem,
  output logic bcast_valid_q,
  output logic bcast_first_q,
  output logic bcast_last_q,
  output logic [ADDR_WIDTH-1:0] bcast_addr_q,
  output logic [7:0] bcast_elem_q,

  // LOAD
  input  logic load_valid,                      // already qualified by the partition number
  input  logic [1:0] load_select,
  input  logic [ADDR_WIDTH-1:0] load_addr,
  input  logic [63:0] load_data,
  output logic load_valid_q,
  output logic [1:0] load_select_q,
  output logic [ADDR_WIDTH-1:0] load_addr_q,
  output logic [63:0] load_data_q,

  // DRAIN
  input  logic drain_start,
  output logic drain_start_q,
  input  logic drain_valid,
  input  logic [ACC_WIDTH-1:0] drain_value,
  input  logic [SUM_WIDTH-1:0] drain_sum,
  output logic drain_valid_q,
  output logic [ACC_WIDTH-1:0] drain_value_q,
  output logic [SUM_WIDTH-1:0] drain_sum_q
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_first_q <= 1'b0;
      bcast_last_q <= 1'b0;
      load_valid_q <= 1'b0;
      drain_start_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
      bcast_first_q <= bcast_first;
      bcast_last_q <= bcast_last;
      load_valid_q <= load_valid;
      drain_start_q <= drain_start;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bcast_addr_q <= bcast_addr;
    bcast_elem_q <= bcast_elem;
    load_select_q <= load_select;
    load_addr_q <= load_addr;
    load_data_q <= load_data;
    drain_value_q <= drain_value;
    drain_sum_q <= drain_sum;
  end

endmodule
