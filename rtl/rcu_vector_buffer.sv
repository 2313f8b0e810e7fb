// The 128-element INT8 vector [x ; h8] that the sequencer broadcasts.
module rcu_vector_buffer
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic scan_en,

  // X HALF FROM THE DECODER
  input  logic x_write,
  input  logic [2:0] x_beat,
  input  logic [63:0] x_data,

  // H HALF FROM THE STATE MEMORY
  input  logic h_write,
  input  logic [3:0] h_group,
  input  logic [3:0][7:0] h_data,

  // H HALF REWRITE WITH RH8
  input  logic rewrite_write,
  input  logic [5:0] rewrite_unit,
  input  logic [7:0] rewrite_data,

  // READ PORTS
  input  logic [6:0] stream_index,
  output logic [7:0] stream_element,
  input  logic [5:0] h_read_unit,
  output logic [7:0] h_read_element
);

  logic [7:0] element [COLUMNS];

  // X HALF
  // One clock gate for the eight elements of each beat.
  for (genvar beat = 0; beat < 8; beat++) begin : g_x
    logic row_clk;

    rcu_clock_gate u_gate (
      .clk(core_clk),
      .enable(x_write && x_beat == 3'(beat)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    logic [63:0] row;

    always_ff @(posedge row_clk) begin
      row <= x_data;
    end

    for (genvar index = 0; index < 8; index++) begin : g_element
      assign element[8 * beat + index] = row[8 * index +: 8];
    end
  end

  // H HALF
  // One clock gate for each element. The fill and the rewrite lie in different parts of a
  // step, so they never meet on one element.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_h
    logic fill;
    logic entry_clk;
    logic [7:0] entry;

    assign fill = h_write && h_group == 4'(unit / 4);

    rcu_clock_gate u_gate (
      .clk(core_clk),
      .enable(fill || (rewrite_write && rewrite_unit == 6'(unit))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill ? h_data[unit % 4] : rewrite_data;
    end

    assign element[UNITS + unit] = entry;
  end

  // READS
  assign stream_element = element[stream_index];
  assign h_read_element = element[{1'b1, h_read_unit}];

endmodule
