// Input packet FIFO from the fabric clock to the core clock.
module rcu_fifo_in
  import rcu_pkg::FIFO_DEPTH;
#(
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH),
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic fab_clk,
  input  logic core_clk,
  input  logic scan_en,
  input  logic fab_rst_fab_n,
  input  logic core_rst_fab_n,
  input  logic core_rst_core_n,
  input  logic fab_rst_core_n,
  input  logic pkt_in_valid,
  input  logic [63:0] pkt_in_data,
  output logic pkt_in_ready,
  output logic beat_valid,
  output logic [63:0] beat_data,
  input  logic beat_ready
);

  // The writing half's reset clears the write pointer on the clock and the rest at once.
  /* verilator lint_off SYNCASYNCNET */
  logic fab_half_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_half_rst_n;
  logic accept;
  logic write;
  logic expect_header;        // next beat taken is a header
  logic [11:0] remaining;     // payload beats still to come
  logic last_payload;
  logic dropping;             // rest of a packet cut by a core reset
  logic dropping_next;
  logic space_next;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic available;
  logic load;
  logic [63:0] read_data;

  // HALF RESETS
  assign fab_half_rst_n = fab_rst_fab_n & core_rst_fab_n;
  assign core_half_rst_n = core_rst_core_n & fab_rst_core_n;

  // PACKET TRACKER
  // The tracker keeps counting through a core reset. If that reset cut a packet, the rest of it is
  // taken and dropped here, so that the core sees a header first.
  assign accept = pkt_in_valid & pkt_in_ready;
  assign last_payload = (remaining == 12'd1);
  assign write = accept & ~dropping;

  always_ff @(posedge fab_clk or negedge fab_rst_fab_n) begin
    if (!fab_rst_fab_n) begin
      expect_header <= 1'b1;
      remaining <= '0;
    end else if (accept && expect_header) begin
      expect_header <= (pkt_in_data[59:48] == 12'd0);
      remaining <= pkt_in_data[59:48];
    end else if (accept) begin
      expect_header <= last_payload;
      remaining <= remaining - 12'd1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_fab_n) begin
    if (!fab_rst_fab_n) begin
      dropping <= 1'b0;
    end else if (!core_rst_fab_n && !expect_header) begin
      dropping <= 1'b1;
    end else begin
      dropping <= dropping_next;
    end
  end

  assign dropping_next = dropping & ~(accept & last_payload);

  // READY
  always_ff @(posedge fab_clk or negedge fab_half_rst_n) begin
    if (!fab_half_rst_n) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= dropping_next | space_next;
    end
  end

  // WRITE SIDE
  rcu_fifo_write_ctrl u_write (
    .clk           (fab_clk),
    .rst_n         (fab_half_rst_n),
    .write         (write),
    .read_gray     (read_gray),
    .write_gray    (write_gray),
    .write_address (write_address),
    .space_next    (space_next)
  );

  rcu_fifo_store u_store (
    .clk           (fab_clk),
    .scan_en       (scan_en),
    .write         (write),
    .write_address (write_address),
    .write_data    (pkt_in_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READ SIDE
  rcu_fifo_read_ctrl u_read (
    .clk          (core_clk),
    .rst_n        (core_half_rst_n),
    .read         (load),
    .write_gray   (write_gray),
    .read_gray    (read_gray),
    .read_address (read_address),
    .available    (available)
  );

  // BEAT REGISTER
  assign load = available & (~beat_valid | beat_ready);

  always_ff @(posedge core_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      beat_data <= read_data;
    end
  end

endmodule
