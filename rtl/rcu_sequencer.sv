// Step sequencer: issue, column broadcast, drain schedule and the fixed port B reads.
module rcu_sequencer
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // ISSUE
  input  logic issue,
  input  logic [4:0] issue_track,
  input  logic gru,
  input  logic [7:0] tolerance,
  input  logic [TRACKS-1:0] track_valid,
  input  logic commit_done,
  output logic [1:0] in_flight,
  output logic [TRACKS-1:0] busy_tracks,
  output logic x_free,

  // BROADCAST
  output logic bcast_valid,
  output logic bcast_first,
  output logic bcast_last,
  output logic [ADDR_WIDTH-1:0] bcast_addr,
  output logic [6:0] vector_index,

  // DRAIN
  output logic [PARTITIONS-1:0] drain_start,

  // PORT B
  output logic [3:0] read_enable,
  output logic [ADDR_WIDTH-1:0] read_address,
  input  logic [3:0][31:0] read_data,

  // H HALF FILL
  output logic h_write,
  output logic [3:0] h_group,
  output logic [3:0][7:0] h_data,

  // GRU REWRITE
  output logic rewrite_valid,
  output logic [5:0] rewrite_unit,

  // LANE SCHEDULE
  output logic [1:0] lane_block,
  output logic [5:0] lane_unit,
  output logic pass_read,
  output logic [5:0] pass_unit,
  output logic [1:0] check_block,
  output logic decide,

  // DRAINING STEP
  output logic drain_gru,
  output logic [7:0] drain_tolerance,
  output logic [4:0] drain_track,
  output logic drain_track_valid
);

  // SCHEDULE
  // The stream count of a step is 0 in the cycle that computes column 0, which the partitions
  // see one cycle later. The drain count starts at stream count 128, so that the partitions see
  // bcast_last of block b in drain cycle 128b. A drain_start requested in cycle t reaches the
  // partition in t+1, and lane 0's value reaches the lane in t+5, after the partition's two
  // cycles, the port register and the drain receiver.
  localparam int READ_LATENCY = 3;              // port B request to read_data
  localparam int HANDOVER = COLUMNS;
  localparam int DRAIN_START_CYCLE = 3;
  localparam int LANE_CYCLE = DRAIN_START_CYCLE + 5;
  localparam int READ_CYCLE = LANE_CYCLE + COLUMNS + NL_LATENCY - READ_LATENCY;
  localparam int DECIDE_CYCLE = LANE_CYCLE + 2 * COLUMNS + UNITS + NL_LATENCY;
  localparam int REWRITE_CYCLE = 2 * COLUMNS + 1;

  // ISSUE AND PENDING STEP
  logic pending;
  logic [4:0] pending_track;
  logic pending_gru;
  logic [7:0] pending_tolerance;
  logic pending_track_valid;

  logic streaming;
  logic [8:0] stream_count;
  logic [4:0] stream_track;
  logic stream_gru;
  logic [7:0] stream_tolerance;
  logic stream_track_valid;
  logic last_column;
  logic start;

  assign last_column = streaming && (stream_count == (stream_gru ? 9'(3 * COLUMNS - 1) : 9'(4 * COLUMNS - 1)));
  assign start = (pending || issue) && (!streaming || last_column);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (issue) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      pending_track <= issue_track;
      pending_gru <= gru;
      pending_tolerance <= tolerance;
      pending_track_valid <= track_valid[issue_track];
    end
  end

  // STREAMING
  // The next step starts in the cycle after the last column of the one before, so the
  // partitions see no gap between steps.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      streaming <= 1'b0;
      stream_count <= '0;
    end else if (start) begin
      streaming <= 1'b1;
      stream_count <= '0;
    end else if (last_column) begin
      streaming <= 1'b0;
      stream_count <= '0;
    end else if (streaming) begin
      stream_count <= stream_count + 9'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start && pending) begin
      stream_track <= pending_track;
      stream_gru <= pending_gru;
      stream_tolerance <= pending_tolerance;
      stream_track_valid <= pending_track_valid;
    end else if (start) begin
      stream_track <= issue_track;
      stream_gru <= gru;
      stream_tolerance <= tolerance;
      stream_track_valid <= track_valid[issue_track];
    end
  end

  assign bcast_valid = streaming;
  assign bcast_first = streaming && (stream_count[6:0] == 7'd0);
  assign bcast_last = streaming && (stream_count[6:0] == 7'd127);
  assign bcast_addr = stream_count;
  assign vector_index = stream_count[6:0];

  // The x half is free once the last block has passed column 64.
  assign x_free = !pending && (!streaming || (stream_count >= (stream_gru ? 9'(2 * COLUMNS + UNITS) : 9'(3 * COLUMNS + UNITS))));

  // H HALF FILL
  // Four units a cycle in the first 16 stream cycles. A track that was never loaded reads as
  // zero.
  logic fill_read;
  logic [ADDR_WIDTH-1:0] fill_address;

  assign fill_read = streaming && (stream_count < 9'd16);
  assign fill_address = {stream_track, stream_count[3:0]};

  assign h_write = streaming && (stream_count >= 9'(READ_LATENCY)) && (stream_count < 9'(READ_LATENCY + 16));
  assign h_group = 4'(stream_count - 9'(READ_LATENCY));

  for (genvar bank = 0; bank < 4; bank++) begin : g_h_data
    assign h_data[bank] = stream_track_valid ? read_data[bank][31:24] : 8'd0;
  end

  // GRU REWRITE
  // Unit u is read in stream cycle 257+u and written three cycles later, after block z's last
  // use of h8 and before block n's first.
  assign rewrite_valid = streaming && stream_gru && (stream_count >= 9'(REWRITE_CYCLE)) && (stream_count < 9'(REWRITE_CYCLE + UNITS));
  assign rewrite_unit = 6'(stream_count - 9'(REWRITE_CYCLE));

  // DRAINING STEP
  logic draining;
  logic [8:0] drain_count;
  logic handover;

  assign handover = streaming && (stream_count == 9'(HANDOVER));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (handover) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (commit_done) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (draining) begin
      drain_count <= drain_count + 9'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (handover) begin
      drain_track <= stream_track;
      drain_gru <= stream_gru;
      drain_tolerance <= stream_tolerance;
      drain_track_valid <= stream_track_valid;
    end
  end

  // DRAIN STARTS
  // Block g of an LSTM leaves gaps after partitions 1 and 2, which the lane fills with the
  // tanh(c') pass of the units already known.
  logic [8:0] start_time;
  logic [1:0] start_block;
  logic [6:0] start_offset;
  logic start_window;

  assign start_time = drain_count - 9'(DRAIN_START_CYCLE);
  assign start_block = start_time[8:7];
  assign start_offset = start_time[6:0];
  assign start_window = draining && (drain_count >= 9'(DRAIN_START_CYCLE)) && (drain_gru ? (start_block != 2'd3) : 1'b1);

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!drain_gru && start_block == 2'd2) begin
        drain_start[p] = start_window && (start_offset == 7'(16 * p + ((p >= 2) ? 16 * (p - 1) : 0)));
      end else begin
        drain_start[p] = start_window && (start_offset == 7'(16 * p));
      end
    end
  end

  // LANE SLOTS
  // Slot offsets of LSTM block g: units 0-31 drain in 0-31, 32-47 in 48-63 and 48-63 in
  // 80-95. The tanh(c') pass takes units 0-15 in 32-47, 16-31 in 64-79 and 32-63 in 96-127.
  function automatic logic g_pass(input logic [6:0] offset);
    g_pass = (offset >= 7'd32 && offset < 7'd48) || (offset >= 7'd64 && offset < 7'd80) || (offset >= 7'd96);
  endfunction

  function automatic logic [5:0] g_unit(input logic [6:0] offset);
    if (offset < 7'd32) begin
      g_unit = offset[5:0];
    end else if (offset < 7'd48) begin
      g_unit = 6'(offset - 7'd32);
    end else if (offset < 7'd64) begin
      g_unit = 6'(offset - 7'd16);
    end else if (offset < 7'd80) begin
      g_unit = 6'(offset - 7'd48);
    end else if (offset < 7'd96) begin
      g_unit = 6'(offset - 7'd32);
    end else begin
      g_unit = 6'(offset - 7'd64);
    end
  endfunction

  logic [8:0] lane_time;
  logic [6:0] lane_offset;

  assign lane_time = drain_count - 9'(LANE_CYCLE);
  assign lane_block = lane_time[8:7];
  assign lane_offset = lane_time[6:0];
  assign lane_unit = (!drain_gru && lane_block == 2'd2) ? g_unit(lane_offset) : lane_offset[5:0];
  assign check_block = lane_block;

  // The c' of a tanh(c') pass is read one cycle ahead of its lane slot.
  logic [8:0] pass_time;

  assign pass_time = drain_count - 9'(LANE_CYCLE - 1);
  assign pass_read = draining && !drain_gru && (drain_count >= 9'(LANE_CYCLE - 1)) && (pass_time[8:7] == 2'd2) && g_pass(pass_time[6:0]);
  assign pass_unit = g_unit(pass_time[6:0]);

  // C AND H READS
  // c (LSTM) or h (GRU) of unit u is read so that it arrives as f[u] or z[u] leaves the lane.
  // The last step of a GRU reads no memory, so the next step can fill its h half meanwhile.
  logic unit_read;
  logic [5:0] read_unit;

  assign read_unit = 6'(drain_count - 9'(READ_CYCLE));
  assign unit_read = draining && (drain_count >= 9'(READ_CYCLE)) && (drain_count < 9'(READ_CYCLE + UNITS));

  // PORT B REQUESTS
  always_comb begin
    if (fill_read) begin
      read_enable = 4'b1111;
      read_address = fill_address;
    end else if (unit_read) begin
      read_enable = 4'b0001 << read_unit[1:0];
      read_address = {drain_track, read_unit[5:2]};
    end else begin
      read_enable = 4'b0000;
      read_address = fill_address;
    end
  end

  // COMMIT DECISION
  // One cycle after the last value of the last block has left the lane. DECIDE_CYCLE is that
  // of a three-block step.
  assign decide = draining && (drain_count == (drain_gru ? 9'(DECIDE_CYCLE) : 9'(DECIDE_CYCLE + COLUMNS)));

  // STEPS IN FLIGHT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else if (issue && !commit_done) begin
      in_flight <= in_flight + 2'd1;
    end else if (commit_done && !issue) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  always_comb begin
    busy_tracks = '0;
    if (pending) begin
      busy_tracks[pending_track] = 1'b1;
    end
    if (streaming) begin
      busy_tracks[stream_track] = 1'b1;
    end
    if (draining) begin
      busy_tracks[drain_track] = 1'b1;
    end
  end

endmodule
