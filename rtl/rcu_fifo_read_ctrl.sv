// Read pointer of a packet FIFO, with the write pointer brought into the reading clock.
module rcu_fifo_read_ctrl
  import rcu_pkg::FIFO_DEPTH;
#(
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH),
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic clk,
  input  logic rst_n,                              // this half, both resets
  input  logic read,
  input  logic [POINTER_WIDTH-1:0] write_gray,     // from the writing clock
  output logic [POINTER_WIDTH-1:0] read_gray,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  output logic available
);

  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic [POINTER_WIDTH-1:0] write_gray_late;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [POINTER_WIDTH-1:0] read_count_next;

  // SYNCHRONIZERS
  for (genvar index = 0; index < POINTER_WIDTH; index++) begin : g_write_sync
    rcu_sync u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (write_gray[index]),
      .q     (write_gray_sync[index])
    );
  end

  // A reset of the writing clock clears the write pointer on that clock's next edge, and reaches
  // this half through a two-flop reset synchronizer. This third register makes the cleared pointer
  // arrive no earlier than that reset, so this half never reads an entry that was not written.
  always_ff @(posedge clk) begin
    write_gray_late <= write_gray_sync;
  end

  // POINTER
  assign read_count_next = read_count + POINTER_WIDTH'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  assign read_address = read_count[ADDRESS_WIDTH-1:0];
  assign available = (read_gray != write_gray_late);

endmodule
