// GEMV partition with 16 MAC lanes, a checksum lane and their memories.
module rcu_gemv
  import rcu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  bcast_valid,
  input  logic                  bcast_first,
  input  logic                  bcast_last,
  input  logic [ADDR_WIDTH-1:0] bcast_addr,
  input  logic [7:0]            bcast_elem,
  input  logic                  load_valid,
  input  logic [1:0]            load_select,
  input  logic [ADDR_WIDTH-1:0] load_addr,
  input  logic [63:0]           load_data,
  input  logic                  drain_start,
  output logic                  drain_valid,
  output logic [ACC_WIDTH-1:0]  drain_value,
  output logic [SUM_WIDTH-1:0]  drain_sum,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_mode,      // no reset synchronizer to bypass here
  input  logic [1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // LANE COUNT CHECK
  // The memory layout and the step timing hold only for 16 lanes.
  if (LANES != 16) begin : g_lanes_check
    $fatal(1, "rcu_gemv needs LANES = 16, got %0d", LANES);
  end

  // PORT REGISTERS
  logic                  valid_s1;
  logic                  first_s1;
  logic                  last_s1;
  logic [ADDR_WIDTH-1:0] addr_s1;
  logic [7:0]            element_s1;
  logic                  load_valid_s1;
  logic [1:0]            load_select_s1;
  logic [ADDR_WIDTH-1:0] load_addr_s1;
  logic [63:0]           load_data_s1;
  logic                  drain_start_s1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_s1 <= 1'b0;
      last_s1 <= 1'b0;
      drain_start_s1 <= 1'b0;
    end else begin
      first_s1 <= bcast_first;
      last_s1 <= bcast_last;
      drain_start_s1 <= drain_start;
    end
  end

  // The two memory requests clear on the clock rather than at once, because they drive the
  // memories' enables and address select, and a core reset that moved those between edges could
  // write a load's word to another address.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_s1 <= 1'b0;
      load_valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= bcast_valid;
      load_valid_s1 <= load_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    addr_s1 <= bcast_addr;
    element_s1 <= bcast_elem;
    load_select_s1 <= load_select;
    load_addr_s1 <= load_addr;
    load_data_s1 <= load_data;
  end

  // MEMORIES
  logic                  weight_a_write;
  logic                  weight_b_write;
  logic                  checksum_write;
  logic [ADDR_WIDTH-1:0] memory_addr;
  logic [63:0]           weight_a_rdata;
  logic [63:0]           weight_b_rdata;
  logic [15:0]           checksum_rdata;

  assign weight_a_write = load_valid_s1 && load_select_s1 == SELECT_WEIGHT_A;
  assign weight_b_write = load_valid_s1 && load_select_s1 == SELECT_WEIGHT_B;
  assign checksum_write = load_valid_s1 && load_select_s1 == SELECT_CHECKSUM;
  assign memory_addr = load_valid_s1 ? load_addr_s1 : addr_s1;

  rcu_sram_weight u_weight_a (
    .clk   (core_clk),
    .read  (valid_s1),
    .write (weight_a_write),
    .addr  (memory_addr),
    .wdata (load_data_s1),
    .rdata (weight_a_rdata)
  );

  rcu_sram_weight u_weight_b (
    .clk   (core_clk),
    .read  (valid_s1),
    .write (weight_b_write),
    .addr  (memory_addr),
    .wdata (load_data_s1),
    .rdata (weight_b_rdata)
  );

  rcu_sram_checksum u_checksum (
    .clk   (core_clk),
    .read  (valid_s1),
    .write (checksum_write),
    .addr  (memory_addr),
    .wdata (load_data_s1[15:0]),
    .rdata (checksum_rdata)
  );

  // MEMORY INPUT CHECK
  // Each enable and the address select must hold from one edge to the next, as the ports gave them
  // at the edge before. An asynchronous clear that moved them between edges could write a load's
  // word to another address, which a zero-delay simulation does not show.
  assert property (@(posedge core_clk)
      $past(core_rst_n) !== 1'b1 || valid_s1 === $past(bcast_valid))
    else $error("a memory read enable moved between clock edges");

  assert property (@(posedge core_clk)
      $past(core_rst_n) !== 1'b1 || load_valid_s1 === $past(load_valid))
    else $error("a memory write enable moved between clock edges");

  assert property (@(posedge core_clk)
      $past(core_rst_n) !== 1'b1 || memory_addr === $past(load_valid ? load_addr : bcast_addr))
    else $error("a memory address moved between clock edges");

  // MEMORY OUTPUT REGISTERS
  // These take the macro outputs with no logic in front, so they can be placed at the macro pins.
  logic [63:0] weight_a_s3;
  logic [63:0] weight_b_s3;
  logic [15:0] checksum_s3;

  always_ff @(posedge core_clk) begin
    weight_a_s3 <= weight_a_rdata;
    weight_b_s3 <= weight_b_rdata;
    checksum_s3 <= checksum_rdata;
  end

  // COLUMN PIPELINE
  logic       valid_s2;
  logic       first_s2;
  logic       last_s2;
  logic       valid_s3;
  logic       first_s3;
  logic       last_s3;
  logic [7:0] element_s2;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_s2 <= 1'b0;
      first_s2 <= 1'b0;
      last_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      first_s3 <= 1'b0;
      last_s3 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      first_s2 <= first_s1;
      last_s2 <= last_s1;
      valid_s3 <= valid_s2;
      first_s3 <= first_s2;
      last_s3 <= last_s2;
    end
  end

  always_ff @(posedge core_clk) begin
    element_s2 <= element_s1;
  end

  // LANES
  logic [127:0]         weight_s3;
  logic [ACC_WIDTH-1:0] drain [LANES];

  assign weight_s3 = {weight_b_s3, weight_a_s3};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcu_mac_lane u_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .weight     (weight_s3[8*lane +: 8]),
      .element    (element_s2),
      .valid      (valid_s3),
      .first      (first_s3),
      .last       (last_s3),
      .drain      (drain[lane])
    );
  end

  rcu_checksum_lane u_checksum_lane (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .checksum   (checksum_s3),
    .element    (element_s2),
    .valid      (valid_s3),
    .first      (first_s3),
    .last       (last_s3),
    .drain_sum  (drain_sum)
  );

  // DRAIN SEQUENCE
  logic                 drain_active;
  logic [LANE_BITS-1:0] drain_lane;
  logic [LANE_BITS-1:0] drain_select;
  logic                 drain_step;

  assign drain_select = drain_start_s1 ? '0 : drain_lane;
  assign drain_step = drain_start_s1 || drain_active;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      drain_valid <= 1'b0;
    end else begin
      drain_active <= drain_step && drain_select != LANE_BITS'(LANES - 1);
      drain_valid <= drain_step;
      if (drain_step) begin
        drain_lane <= drain_select + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    drain_value <= drain[drain_select];
  end

  // SCAN
  assign scan_out = '0;

endmodule
