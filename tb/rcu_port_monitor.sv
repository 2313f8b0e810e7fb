module rcu_port_monitor (
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        pkt_in_ready,
  input  logic        pkt_out_valid,
  input  logic [63:0] pkt_out_data,
  input  logic        pkt_out_ready,
  input  logic        alarm,
  input  logic        scan_mode,
  output logic        out_header,   // the beat taken at this edge starts a packet
  output logic        out_trailer,  // the beat taken at this edge ends a packet
  output logic        out_open,     // an output packet has started and not ended
  output int unsigned error_count
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [63:0] ABORT_TRAILER = 64'hF000_0000_0000_8000;
  localparam int SYNC_EDGES = 3;     // fabric edges for a core reset to reach the FIFO halves
  localparam int RELEASE_EDGES = 2;  // fabric edges that a released reset still holds them
  localparam int SATURATE = 1000;

  // RESET HISTORY IN FABRIC EDGES
  int unsigned fab_high_edges;
  int unsigned core_low_edges;
  int unsigned core_high_edges;
  int unsigned core_low_run;
  bit fab_was_reset;
  bit armed;
  bit reset_at_last_edge;

  // OUTPUT FRAMING
  bit open;
  int unsigned remaining;
  logic [3:0] opcode;
  bit core_hit;
  bit must_abort;
  bit padding;
  bit pending;
  logic [63:0] pending_data;

  // VALUES JUST AFTER THE LAST EDGES
  logic in_ready_after_edge;
  logic out_valid_after_edge;
  logic alarm_after_edge;
  bit fab_edge_seen;
  bit core_edge_seen;
  bit fab_started;            // a first fabric edge has let the reset act
  bit core_started;

  wire taken = pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1;
  wire abort_seen = core_hit && pkt_out_data === ABORT_TRAILER && (remaining == 0 || !padding);

  assign out_open = open;
  assign out_header = taken && !open;
  assign out_trailer = taken && open && (remaining == 0 || abort_seen);

  initial begin
    error_count = 0;
    fab_high_edges = SATURATE;
    core_low_edges = 0;
    core_high_edges = SATURATE;
    core_low_run = 0;
    fab_was_reset = 0;
    armed = 0;
    reset_at_last_edge = 0;
    open = 0;
    remaining = 0;
    opcode = 4'h0;
    core_hit = 0;
    must_abort = 0;
    padding = 0;
    pending = 0;
    pending_data = '0;
    in_ready_after_edge = 1'b0;
    out_valid_after_edge = 1'b0;
    alarm_after_edge = 1'b0;
    fab_edge_seen = 0;
    core_edge_seen = 0;
    fab_started = 0;
    core_started = 0;
  end

  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $error("port check at %0.3f ns: %s", now_ns(), message);
  endfunction

  function automatic void check_header(logic [63:0] data);
    bit good;
    case (data[63:60])
      4'h7: good = data[59:48] == 12'd16 && data[47:5] == '0;
      4'h6: good = data[59:48] == 12'd32 && data[47:5] == '0;
      4'hE: good = data[59:48] == 12'd0 && data[47:12] == '0 && data[7:5] == '0;
      default: good = 0;
    endcase
    if ($isunknown(data) || !good)
      fail($sformatf("output header %h is not a step result, unload or error report header", data));
  endfunction

  function automatic void check_trailer(logic [63:0] data);
    logic [17:0] status;
    status = data[17:0];
    if ($isunknown(data) || data[63:60] != 4'hF || data[59:18] != '0)
      fail($sformatf("output trailer %h after %0d payload beats is malformed", data, remaining));
    else if (status[15])
      fail($sformatf("trailer %h has the aborted bit although no core reset cut its packet", data));
    else if (opcode == 4'h7 && status[16] && status[13:0] != '0)
      fail($sformatf("step result trailer %h is committed with a failed check", data));
    else if (opcode == 4'h7 && status[13] && !status[17])
      fail($sformatf("step result trailer %h is not configured without the alarm bit", data));
    else if (opcode == 4'h6 && status != '0)
      fail($sformatf("state unload trailer %h has status bits", data));
    else if (opcode == 4'hE && status != 18'h24000)
      fail($sformatf("error report trailer %h has other status than the bad-command and alarm bits", data));
  endfunction

  // FABRIC EDGE CHECKS
  always @(posedge fab_clk) begin
    bit quiet;
    bit next_open;
    int unsigned next_remaining;
    bit next_hit;
    bit next_abort;
    bit next_padding;

    // A reset that is already low when the simulation starts acts on the first edge only. In scan
    // mode both resets reach the FIFO halves directly, for exactly as long as they are low.
    if (scan_mode === 1'b1)
      quiet = fab_started && (fab_rst_n !== 1'b1 || core_rst_n !== 1'b1);
    else
      quiet = (fab_started && fab_rst_n !== 1'b1)
           || (core_rst_n !== 1'b1 && core_low_edges >= SYNC_EDGES)
           || (fab_was_reset && fab_high_edges < RELEASE_EDGES)
           || (core_rst_n === 1'b1 && core_low_run >= SYNC_EDGES && core_high_edges < RELEASE_EDGES);
    if (quiet && pkt_in_ready !== 1'b0)
      fail("pkt_in_ready is not low while the fabric half of the input FIFO is in reset");
    if (quiet && pkt_out_valid !== 1'b0)
      fail("pkt_out_valid is not low while the fabric half of the output FIFO is in reset");

    if (armed) begin
      if ($isunknown(pkt_in_ready))
        fail("pkt_in_ready is unknown");
      if ($isunknown(pkt_out_valid))
        fail("pkt_out_valid is unknown");
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data[63:60]))
        fail("pkt_out_data is unknown in a valid beat");
      if (pending && !reset_at_last_edge && fab_rst_n === 1'b1 && core_rst_n === 1'b1) begin
        if (pkt_out_valid !== 1'b1)
          fail($sformatf("pkt_out_valid fell before beat %h was taken", pending_data));
        else if (pkt_out_data !== pending_data)
          fail($sformatf("pkt_out_data changed from %h to %h before the beat was taken", pending_data,
                         pkt_out_data));
      end

      // Only the asynchronous assertion of fab_rst_n, or of either reset in scan mode, may move
      // these between fabric edges.
      if (fab_edge_seen && fab_rst_n === 1'b1 && (scan_mode !== 1'b1 || core_rst_n === 1'b1)) begin
        if (pkt_in_ready !== in_ready_after_edge)
          fail("pkt_in_ready changed between fabric edges");
        if (pkt_out_valid !== out_valid_after_edge)
          fail("pkt_out_valid changed between fabric edges");
      end
    end

    // packet framing
    next_open = open;
    next_remaining = remaining;
    next_hit = core_hit;
    next_abort = must_abort;
    next_padding = padding;
    if (fab_rst_n !== 1'b1) begin
      next_open = 0;
      next_hit = 0;
      next_abort = 0;
      next_padding = 0;
    end else if (armed && taken) begin
      if (!open) begin
        check_header(pkt_out_data);
        next_open = 1;
        next_remaining = pkt_out_data[59:48];
        opcode <= pkt_out_data[63:60];
        next_hit = 0;
        next_abort = 0;
        next_padding = 0;
      end else if (abort_seen) begin
        next_open = 0;
      end else if (must_abort && remaining != 0 && pkt_out_data === '0) begin
        // The specification's "completed with zero payload beats" reads either as no more
        // payload or as the rest of the payload in zero beats. Both forms are accepted here.
        next_remaining = remaining - 1;
        next_padding = 1;
      end else if (must_abort) begin
        fail($sformatf("beat %h came where the aborted trailer of a packet cut by a core reset belongs",
                       pkt_out_data));
        next_open = 0;
      end else if (remaining != 0) begin
        next_remaining = remaining - 1;
      end else begin
        check_trailer(pkt_out_data);
        next_open = 0;
      end
    end
    if (next_open && core_rst_n !== 1'b1) begin
      next_hit = 1;
      if (core_low_edges + 1 >= SYNC_EDGES)
        next_abort = 1;
    end
    open <= next_open;
    remaining <= next_remaining;
    core_hit <= next_hit;
    must_abort <= next_abort;
    padding <= next_padding;

    pending = pkt_out_valid === 1'b1 && pkt_out_ready !== 1'b1;
    pending_data = pkt_out_data;
    reset_at_last_edge = fab_rst_n !== 1'b1 || core_rst_n !== 1'b1;

    // reset history
    if (fab_rst_n !== 1'b1) begin
      fab_high_edges = 0;
      fab_was_reset = 1;
    end else if (fab_high_edges < SATURATE) begin
      fab_high_edges++;
    end
    if (core_rst_n !== 1'b1) begin
      if (core_low_edges < SATURATE)
        core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0)
        core_low_run = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < SATURATE)
        core_high_edges++;
    end
    if (fab_was_reset && core_low_run >= SYNC_EDGES && fab_high_edges >= RELEASE_EDGES
        && core_high_edges >= RELEASE_EDGES)
      armed <= 1;
    fab_started = 1;
  end

  always @(posedge fab_clk) begin
    #0.001;
    in_ready_after_edge = pkt_in_ready;
    out_valid_after_edge = pkt_out_valid;
    fab_edge_seen = 1;
  end

  // CORE EDGE CHECKS
  always @(posedge core_clk) begin
    if (core_started && core_rst_n === 1'b0 && alarm !== 1'b0)
      fail("alarm is not low in core reset");
    core_started = 1;
    if (armed && $isunknown(alarm))
      fail("alarm is unknown");
    else if (armed && core_edge_seen && core_rst_n === 1'b1 && alarm !== alarm_after_edge)
      fail("alarm changed between core edges");
  end

  always @(posedge core_clk) begin
    #0.001;
    alarm_after_edge = alarm;
    core_edge_seen = 1;
  end

endmodule
