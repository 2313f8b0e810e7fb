// Write pointer of a packet FIFO, with the read pointer brought into the writing clock.
module rcu_fifo_write_ctrl
  import rcu_pkg::FIFO_DEPTH;
#(
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH),
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic clk,
  input  logic rst_n,                              // this half, both resets
  input  logic write,
  input  logic [POINTER_WIDTH-1:0] read_gray,      // from the reading clock
  output logic [POINTER_WIDTH-1:0] write_gray,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic space_next                          // a write may be offered in the next cycle
);

  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_count_next;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [POINTER_WIDTH-1:0] used;
  logic [POINTER_WIDTH-1:0] used_next;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_count(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] count;
    count[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      count[index] = count[index+1] ^ gray[index];
    end
    return count;
  endfunction

  // SYNCHRONIZERS
  for (genvar index = 0; index < POINTER_WIDTH; index++) begin : g_read_sync
    rcu_sync u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (read_gray[index]),
      .q     (read_gray_sync[index])
    );
  end

  // POINTER
  // The pointer is cleared on the clock rather than at once, so that the write address never moves
  // between edges while an entry's clock gate may still be open.
  assign write_count_next = write_count + POINTER_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  assign write_address = write_count[ADDRESS_WIDTH-1:0];

  // SPACE
  // A read pointer that jumps to zero while only the reader is in reset can make the count wrong
  // for a few cycles. Beats written then are lost with the reset anyway.
  assign read_count = gray_to_count(read_gray_sync);
  assign used = write_count - read_count;
  assign used_next = used + POINTER_WIDTH'(write);
  assign space_next = !used_next[ADDRESS_WIDTH];

endmodule
