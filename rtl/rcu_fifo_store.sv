// Packet FIFO entries, each written through its own clock gate.
module rcu_fifo_store
  import rcu_pkg::FIFO_DEPTH;
#(
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic write,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic [ADDRESS_WIDTH-1:0] read_address,   // from the reading clock
  output logic [63:0] read_data
);

  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [63:0] entries [FIFO_DEPTH];

  // ENTRIES
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic [63:0] word;

    assign entry_write = write && (write_address == ADDRESS_WIDTH'(entry));

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign entries[entry] = word;
  end

  // READ SELECT
  assign read_data = entries[read_address];

endmodule
