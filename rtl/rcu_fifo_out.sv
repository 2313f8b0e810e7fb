// Output packet FIFO from the core clock to the fabric clock.
module rcu_fifo_out
  import rcu_pkg::FIFO_DEPTH;
  import rcu_pkg::OP_TRAILER;
  import rcu_pkg::ST_ABORTED;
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
  input  logic beat_valid,
  input  logic [63:0] beat_data,
  output logic beat_ready,
  output logic packet_sent,                     // core clock: one pulse for each trailer taken
  output logic pkt_out_valid,
  output logic [63:0] pkt_out_data,
  input  logic pkt_out_ready
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_TRAILER
  } phase_t;

  localparam logic [63:0] ABORTED_TRAILER = {OP_TRAILER, 60'(1) << ST_ABORTED};

  logic fab_half_rst_n;
  // The writing half's reset clears the write pointer on the clock and the rest at once.
  /* verilator lint_off SYNCASYNCNET */
  logic core_half_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic write;
  logic space_next;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic available;
  logic [63:0] read_data;
  logic taken;
  logic free;
  logic load;
  phase_t phase;              // position of the next beat taken
  phase_t phase_next;
  logic [11:0] remaining;     // payload beats still to send
  logic [11:0] remaining_next;
  logic completing;           // finishing a packet cut by a core reset
  logic completing_next;
  logic [1:0] sent_count;
  logic [1:0] sent_count_next;
  logic [1:0] sent_gray;
  logic [1:0] sent_gray_sync;
  logic [1:0] sent_seen;

  // HALF RESETS
  assign fab_half_rst_n = fab_rst_fab_n & core_rst_fab_n;
  assign core_half_rst_n = core_rst_core_n & fab_rst_core_n;

  // WRITE SIDE
  always_ff @(posedge core_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= space_next;
    end
  end

  assign write = beat_valid & beat_ready;

  rcu_fifo_write_ctrl u_write (
    .clk           (core_clk),
    .rst_n         (core_half_rst_n),
    .write         (write),
    .read_gray     (read_gray),
    .write_gray    (write_gray),
    .write_address (write_address),
    .space_next    (space_next)
  );

  rcu_fifo_store u_store (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write         (write),
    .write_address (write_address),
    .write_data    (beat_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READ SIDE
  rcu_fifo_read_ctrl u_read (
    .clk          (fab_clk),
    .rst_n        (fab_half_rst_n),
    .read         (load),
    .write_gray   (write_gray),
    .read_gray    (read_gray),
    .read_address (read_address),
    .available    (available)
  );

  // PACKET TRACKER
  // The tracker counts the beats taken on pkt_out and keeps counting through a core reset. If that
  // reset cut a packet, zero payload beats and an aborted trailer finish it before the FIFO is read
  // again.
  assign taken = pkt_out_valid & pkt_out_ready;

  always_comb begin
    phase_next = phase;
    remaining_next = remaining;
    completing_next = completing;
    if (!core_rst_fab_n && phase != PHASE_HEADER) begin
      completing_next = 1'b1;
    end
    if (taken) begin
      case (phase)
        PHASE_HEADER: begin
          remaining_next = pkt_out_data[59:48];
          phase_next = (pkt_out_data[59:48] == 12'd0) ? PHASE_TRAILER : PHASE_PAYLOAD;
        end
        PHASE_PAYLOAD: begin
          remaining_next = remaining - 12'd1;
          phase_next = (remaining == 12'd1) ? PHASE_TRAILER : PHASE_PAYLOAD;
        end
        default: begin
          phase_next = PHASE_HEADER;
          completing_next = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_fab_n) begin
    if (!fab_rst_fab_n) begin
      phase <= PHASE_HEADER;
      remaining <= '0;
      completing <= 1'b0;
    end else begin
      phase <= phase_next;
      remaining <= remaining_next;
      completing <= completing_next;
    end
  end

  // SENT PACKETS
  // Trailers taken from the FIFO are counted in Gray code and reported to the core, which keeps
  // each packet until then. Only a core reset clears the count, so that a trailer taken just
  // before a fabric reset is still reported and that packet is not sent twice.
  assign sent_count_next = sent_count + 2'd1;

  always_ff @(posedge fab_clk) begin
    if (!core_rst_fab_n) begin
      sent_count <= '0;
      sent_gray <= '0;
    end else if (taken && phase == PHASE_TRAILER && !completing) begin
      sent_count <= sent_count_next;
      sent_gray <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_sent_sync
    rcu_sync u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (sent_gray[index]),
      .q     (sent_gray_sync[index])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      sent_seen <= '0;
    end else if (packet_sent) begin
      sent_seen <= sent_seen + 2'd1;
    end
  end

  assign packet_sent = (sent_seen != {sent_gray_sync[1], ^sent_gray_sync});

  // OUTPUT REGISTER
  // While a cut packet is completed the register shows the beat for the tracker's position.
  // Otherwise it is a one-beat stage after the FIFO.
  assign free = ~pkt_out_valid | pkt_out_ready;
  assign load = ~completing_next & free & available;

  always_ff @(posedge fab_clk or negedge fab_half_rst_n) begin
    if (!fab_half_rst_n) begin
      pkt_out_valid <= 1'b0;
    end else if (completing_next || load) begin
      pkt_out_valid <= 1'b1;
    end else if (pkt_out_ready) begin
      pkt_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_half_rst_n) begin
    if (!fab_half_rst_n) begin
      pkt_out_data <= '0;
    end else if (completing_next && phase_next == PHASE_TRAILER) begin
      pkt_out_data <= ABORTED_TRAILER;
    end else if (completing_next) begin
      pkt_out_data <= '0;
    end else if (load) begin
      pkt_out_data <= read_data;
    end
  end

endmodule
