// One MAC lane with its accumulator and drain register.
module rcu_mac_lane
  import rcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic signed [7:0]    weight,
  input  logic signed [7:0]    element,
  input  logic                 valid,
  input  logic                 first,
  input  logic                 last,
  output logic [ACC_WIDTH-1:0] drain
);

  logic signed [15:0]          product;
  logic signed [ACC_WIDTH-1:0] accumulator;
  logic signed [ACC_WIDTH-1:0] base;
  logic signed [ACC_WIDTH-1:0] sum;
  logic signed [7:0]           element_copy;
  logic                        accumulate;
  logic                        restart;
  logic                        drain_load;
  logic                        drain_clk;

  // Every lane keeps its own copies of the element and of the column control, so that no register
  // drives all 17 lanes across the partition.

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      restart <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      accumulate <= valid;
      restart <= first;
      drain_load <= valid && last;
    end
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    element_copy <= element;
    product <= weight * element_copy;
  end

  // ACCUMULATE
  assign base = restart ? '0 : accumulator;
  assign sum = base + ACC_WIDTH'(product);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator <= sum;
    end
  end

  // DRAIN REGISTER
  rcu_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain <= sum;
  end

endmodule
