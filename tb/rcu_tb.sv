module rcu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_WORDS = 65536;
  localparam int EXPECT_WORDS = 32768;
  localparam longint FAB_PERIOD_PS = 10000;
  localparam longint EDGE_MARGIN_PS = 20;
  localparam real DRIVE_DELAY_NS = 1.0;        // inputs change this long after a fabric edge
  localparam real WATCHDOG_NS = 50000.0;       // longest time with no beat on either stream
  localparam real RUN_LIMIT_NS = 4000000.0;
  localparam int CASE_QUIET_CYCLES = 500;      // fabric cycles watched for extra beats at the end
  localparam int PROBE_QUIET_CYCLES = 200;

  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_BEAT = 8'h01;
  localparam logic [7:0] CMD_IDLE = 8'h02;
  localparam logic [7:0] CMD_WAIT_OUT = 8'h03;
  localparam logic [7:0] CMD_READY = 8'h04;
  localparam logic [7:0] CMD_RESET = 8'h05;
  localparam logic [7:0] CMD_MARK = 8'h06;
  localparam logic [7:0] CMD_RATE = 8'h07;
  localparam logic [7:0] CMD_ALARM = 8'h08;
  localparam logic [7:0] CMD_ALARM_BY = 8'h09;
  localparam logic [7:0] CMD_ALARM_RISE = 8'h0A;
  localparam logic [7:0] KIND_ALARM_FREE = 8'h02;   // beat with status bit 17 left free
  localparam logic [23:0] NO_LIMIT = 24'hFFFFFF;

  localparam int CORE = 1;
  localparam int FABRIC = 2;
  localparam int BOTH = 3;
  localparam int AT_TIME = 0;
  localparam int AT_INPUT = 1;
  localparam int AT_OUTPUT = 2;
  localparam int SWEEP_STEPS = 12;
  localparam longint SWEEP_STEP_PS = 6000;
  localparam int RANDOM_SHOTS = 6;
  localparam int PROBE_TRACK = 8;              // the probe unloads this track and expects zeros
  localparam int LAST_BEAT_CYCLES = 7;         // core cycles swept after the last step beat
  localparam int LAST_BEAT_QUIET_CYCLES = 40;
  localparam int NOT_RUN = 0;
  localparam int IN_FLIGHT = 1;

  // CLOCKS AND RESETS
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real core_period_ns;
  longint core_period_ps;
  longint core_phase_ps;
  longint fab_phase_ps;
  longint min_reset_ps;

  // PORTS
  logic pkt_in_valid;
  logic [63:0] pkt_in_data;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire [63:0] pkt_out_data;
  wire pkt_out_ready;
  wire alarm;
  logic scan_en;
  logic scan_mode;
  logic [10:0] scan_in;
  wire [10:0] scan_out;

  rcu_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_data(pkt_in_data),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_data(pkt_out_data),
    .pkt_out_ready(pkt_out_ready),
    .alarm(alarm),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire out_header;
  wire out_trailer;
  wire out_open;
  int unsigned monitor_errors;

  rcu_port_monitor monitor (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_data(pkt_out_data),
    .pkt_out_ready(pkt_out_ready),
    .alarm(alarm),
    .scan_mode(scan_mode),
    .out_header(out_header),
    .out_trailer(out_trailer),
    .out_open(out_open),
    .error_count(monitor_errors)
  );

  // CASE STORAGE
  logic [95:0] stim [STIM_WORDS];
  logic [71:0] expected [EXPECT_WORDS];
  int stim_count;
  int expect_count;
  string test_name;
  string case_dir;
  int unsigned seed;
  int unsigned errors;
  bit show_beats;
  bit show_ports;

  // STREAM STATE
  longint in_taken;              // beats taken on pkt_in since time zero
  longint out_taken;             // beats taken on pkt_out since time zero
  longint packets_seen;          // output trailers since time zero
  longint out_limit;             // out_taken may grow to this, or without bound when negative
  longint ready_count;           // out_taken as seen after the drive delay
  longint compare_base;
  longint packet_base;
  bit compare_on;
  bit out_stall;
  bit stall_enable;
  bit sender_reset;
  longint last_taken_ps;         // fabric edge that took the last beat sent
  real last_in_ns;
  real last_out_ns;
  real idle_done_ns;

  // SCAN MODE RESETS
  int unsigned bypass_ready_falls;   // resets that met pkt_in_ready high
  int unsigned bypass_valid_falls;   // resets that met pkt_out_valid high

  // FIGURES
  bit mark_armed;
  int unsigned mark_serial;
  int unsigned mark_served;
  real mark_start_ns;
  int unsigned rate_serial;
  int unsigned rate_seen;
  int unsigned rate_done;
  int unsigned rate_total;
  int unsigned rate_count;
  real rate_first_ns;

  // RANDOM NUMBERS
  logic [31:0] random_state;   // background packets
  logic [31:0] plan_state;     // shot plan and clock phase
  logic [31:0] stall_state;    // back-pressure

  logic [63:0] packet_beats[$];

  // LAST BEAT SWEEP
  bit sweep_capture;
  logic [63:0] sweep_beats[$];

  assign pkt_out_ready = !out_stall && (out_limit < 0 || ready_count < out_limit);

  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'($floor(t * 1000.0 + 0.5));
  endfunction

  function automatic longint round_cycles(real elapsed_ns);
    return longint'($floor(elapsed_ns / core_period_ns + 0.5));
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = xorshift(random_state);
    return random_state % limit;
  endfunction

  function automatic int unsigned plan_below(int unsigned limit);
    plan_state = xorshift(plan_state);
    return plan_state % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("at %0.3f ns: %s", now_ns(), message);
  endfunction

  task automatic end_run();
    if (errors == 0 && monitor_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d bench errors, %0d port check errors", errors, monitor_errors);
    $finish;
  endtask

  task automatic delay_until(longint when_ps);
    longint now;
    now = now_ps();
    if (when_ps > now)
      #((when_ps - now) / 1000.0);
  endtask

  function automatic bit near(longint when_ps, longint phase_ps, longint period_ps);
    longint offset;
    offset = (when_ps - phase_ps) % period_ps;
    if (offset < 0)
      offset += period_ps;
    return offset < EDGE_MARGIN_PS || period_ps - offset < EDGE_MARGIN_PS;
  endfunction

  function automatic bit near_edge(longint when_ps);
    return near(when_ps, core_phase_ps, core_period_ps)
        || near(when_ps, fab_phase_ps, FAB_PERIOD_PS)
        || near(when_ps, fab_phase_ps + FAB_PERIOD_PS / 2, FAB_PERIOD_PS)
        || near(when_ps, fab_phase_ps + longint'(DRIVE_DELAY_NS * 1000.0), FAB_PERIOD_PS);
  endfunction

  // Reset edges are kept clear of clock edges and of the bench's own drive points, so that no
  // simulator has to order a reset against a process that samples it in the same time step.
  // One version of Verilator (5.046) drops the asynchronous clear of a flip-flop when a wait on
  // the reset starts in the time step in which the reset falls.
  function automatic longint clear_of_edges(longint when_ps, longint length_ps);
    while (near_edge(when_ps) || near_edge(when_ps + length_ps))
      when_ps += 37;
    return when_ps;
  endfunction

  // CLOCK GENERATION
  task automatic run_core_clock();
    longint high_ps;
    high_ps = core_period_ps / 2;
    #(core_phase_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic run_fabric_clock();
    #(fab_phase_ps / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_PS / 2000.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_PS / 2000.0);
    end
  endtask

  // STREAM COUNTERS AND RECEIVER
  always @(posedge fab_clk) begin
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
      if (show_beats)
        $display("%0.3f ns: in  %0d %h", now_ns(), in_taken, pkt_in_data);
      in_taken <= in_taken + 1;
      last_in_ns <= now_ns();
    end
  end

  always @(posedge fab_clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      if (show_beats)
        $display("%0.3f ns: out %0d %h", now_ns(), out_taken, pkt_out_data);
      if (compare_on)
        check_output(out_taken - compare_base, pkt_out_data);
      if (sweep_capture)
        sweep_beats.push_back(pkt_out_data);
      if (out_header)
        time_header(pkt_out_data);
      if (out_trailer)
        packets_seen <= packets_seen + 1;
      out_taken <= out_taken + 1;
      last_out_ns <= now_ns();
    end
  end

  // Inputs never change at a fabric edge. A flip-flop behind a clock gate may otherwise see the
  // new value in a simulator that evaluates gated clocks after the edge's own updates.
  always @(posedge fab_clk) begin
    #(DRIVE_DELAY_NS);
    ready_count = out_taken;
    stall_state = xorshift(stall_state);
    out_stall = stall_enable && stall_state[1:0] == 2'b00;
  end

  task automatic next_drive_point();
    @(posedge fab_clk);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic void check_output(longint index, logic [63:0] data);
    logic [63:0] mask;
    if (index >= expect_count) begin
      fail($sformatf("output beat %0d is beyond the %0d expected beats: seen %h", index, expect_count,
                     data));
      return;
    end
    mask = '1;
    if (expected[index][71:64] == KIND_ALARM_FREE)
      mask[17] = 1'b0;
    if ((data & mask) !== (expected[index][63:0] & mask))
      fail($sformatf("output beat %0d: expected %h, seen %h", index, expected[index][63:0], data));
  endfunction

  function automatic void time_header(logic [63:0] data);
    if (mark_served != mark_serial) begin
      mark_served = mark_serial;
      $display("FIGURE step_latency %0d", round_cycles(now_ns() - mark_start_ns));
    end
    if (data[63:60] == 4'h7) begin
      if (rate_seen != rate_serial) begin
        rate_seen = rate_serial;
        rate_count = 0;
      end
      if (rate_count < rate_total) begin
        if (rate_count == 0)
          rate_first_ns = now_ns();
        rate_count++;
        if (rate_count == rate_total) begin
          rate_done = rate_serial;
          $display("FIGURE step_cycles %0d",
                   round_cycles((now_ns() - rate_first_ns) / real'(rate_total - 1)));
        end
      end
    end
  endfunction

  // PORT TRACE
  // With +show_ports every rising edge prints the values that it samples, so that two builds can
  // be compared in every cycle of both clocks.
  longint fab_edges;
  longint core_edges;

  always @(posedge fab_clk) begin
    if (show_ports)
      $display("%0.3f ns: fab %0d %b %b %b %b", now_ns(), fab_edges, pkt_in_valid, pkt_in_ready, pkt_out_valid,
               pkt_out_ready);
    fab_edges <= fab_edges + 1;
  end

  always @(posedge core_clk) begin
    if (show_ports)
      $display("%0.3f ns: core %0d %b", now_ns(), core_edges, alarm);
    core_edges <= core_edges + 1;
  end

  // WATCHDOG
  always @(posedge fab_clk) begin
    real last;
    last = last_in_ns;
    if (last_out_ns > last)
      last = last_out_ns;
    if (idle_done_ns > last)
      last = idle_done_ns;
    if (now_ns() - last > WATCHDOG_NS) begin
      fail($sformatf("watchdog: no beat on either stream since %0.3f ns (in %0d, out %0d, packets %0d)",
                     last, in_taken, out_taken, packets_seen));
      end_run();
    end
    if (now_ns() > RUN_LIMIT_NS) begin
      fail("watchdog: the run limit has passed");
      end_run();
    end
  end

  // SENDER
  task automatic send_beat(input logic [63:0] data, input bit abortable, output bit sent);
    sent = 0;
    pkt_in_data <= data;
    pkt_in_valid <= 1'b1;
    while (!sent) begin
      @(posedge fab_clk);
      if (pkt_in_ready === 1'b1)
        sent = 1;
      else if (abortable && sender_reset)
        break;
    end
    if (sent)
      last_taken_ps = now_ps();
    if (sent && mark_armed) begin
      mark_armed = 0;
      mark_start_ns = now_ns();
      mark_serial++;
    end
    #(DRIVE_DELAY_NS);
    pkt_in_valid <= 1'b0;
  endtask

  task automatic pulse_reset(input bit core, input bit fabric, input longint length_ps, input bit present,
                             input logic [63:0] data);
    longint start_ps;
    logic ready_before;
    logic valid_before;
    start_ps = clear_of_edges(now_ps(), length_ps);
    delay_until(start_ps);
    ready_before = pkt_in_ready;
    valid_before = pkt_out_valid;
    if (core)
      core_rst_n = 1'b0;
    if (fabric) begin
      fab_rst_n = 1'b0;
      sender_reset = 1;
    end
    if (scan_mode === 1'b1)
      check_bypass_assert(ready_before, valid_before);
    if (present) begin
      delay_until(clear_of_edges(start_ps + length_ps - 15000, 0));
      pkt_in_data <= data;
      pkt_in_valid <= 1'b1;
    end
    delay_until(start_ps + length_ps);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (scan_mode === 1'b1)
      check_bypass_release();
  endtask

  // With scan_mode high either reset reaches both FIFO halves directly. Even a core reset must
  // then clear pkt_in_ready and pkt_out_valid at once, where the functional path waits for two
  // fabric edges, and pkt_in_ready must be high one fabric edge after the release, not three.
  task automatic check_bypass_assert(input logic ready_before, input logic valid_before);
    #0.001;
    if (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)
      fail($sformatf("scan mode: pkt_in_ready %b and pkt_out_valid %b did not fall with the reset",
                     pkt_in_ready, pkt_out_valid));
    if (ready_before === 1'b1)
      bypass_ready_falls++;
    if (valid_before === 1'b1)
      bypass_valid_falls++;
  endtask

  task automatic check_bypass_release();
    @(posedge fab_clk);
    #0.001;
    if (pkt_in_ready !== 1'b1)
      fail("scan mode: pkt_in_ready did not rise at the first fabric edge after the reset");
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string path;
    logic [7:0] code;

    foreach (stim[i])
      stim[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    path = {case_dir, "/", name, ".stim"};
    $readmemh(path, stim);
    stim_count = -1;
    for (int i = 0; i < STIM_WORDS; i++) begin
      code = stim[i][95:88];
      if ($isunknown(stim[i]) || code > CMD_ALARM_RISE) begin
        fail($sformatf("%s line %0d is missing or not a command: %h", path, i + 1, stim[i]));
        end_run();
      end
      if (code == CMD_RESET && (stim[i][1:0] == 2'b00
                                || (stim[i][2] && (i + 1 >= STIM_WORDS || stim[i + 1][95:88] != CMD_BEAT)))) begin
        fail($sformatf("%s line %0d is a RESET that the bench cannot play: %h", path, i + 1, stim[i]));
        end_run();
      end
      if (code == CMD_RATE && stim[i][87:64] < 2) begin
        fail($sformatf("%s line %0d times fewer than two results: %h", path, i + 1, stim[i]));
        end_run();
      end
      if (code == CMD_END) begin
        stim_count = i;
        break;
      end
    end
    if (stim_count < 0) begin
      fail($sformatf("%s has no END within %0d lines", path, STIM_WORDS));
      end_run();
    end

    path = {case_dir, "/", name, ".expect"};
    $readmemh(path, expected);
    expect_count = -1;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if ($isunknown(expected[i]) || expected[i][71:64] > KIND_ALARM_FREE) begin
        fail($sformatf("%s line %0d is missing or not an expected beat: %h", path, i + 1, expected[i]));
        end_run();
      end
      if (expected[i][71:64] == 8'h00) begin
        expect_count = i;
        break;
      end
    end
    if (expect_count < 0) begin
      fail($sformatf("%s has no end within %0d lines", path, EXPECT_WORDS));
      end_run();
    end
  endtask

  // The alarm is sampled half a core period after the given count of core_clk edges that follow
  // the fabric edge which took the last beat.
  task automatic check_alarm_by(input int line, input int edges, input logic value);
    longint when_ps;
    when_ps = core_phase_ps + ((last_taken_ps - core_phase_ps) / core_period_ps + edges) * core_period_ps
              + core_period_ps / 2;
    if (edges < 1 || now_ps() > when_ps) begin
      fail($sformatf("stim line %0d: alarm cannot be sampled %0d core edges after the last beat", line, edges));
      return;
    end
    delay_until(when_ps);
    if (alarm !== value)
      fail($sformatf("stim line %0d: alarm is %b %0d core edges after the last beat, expected %b", line, alarm,
                     edges, value));
  endtask

  // The alarm is sampled as for ALARM_BY after each core_clk edge from the first on. It must be low
  // before edge FIRST and rise at an edge from FIRST to LAST, which is printed.
  task automatic check_alarm_rise(input int line, input int first, input int last);
    longint edge_ps;
    int rise;
    edge_ps = core_phase_ps + ((last_taken_ps - core_phase_ps) / core_period_ps) * core_period_ps;
    if (first < 2 || last < first || now_ps() > edge_ps + core_period_ps + core_period_ps / 2) begin
      fail($sformatf("stim line %0d: the alarm rise cannot be timed from core edge %0d to %0d", line, first, last));
      return;
    end
    rise = 0;
    for (int count = 1; count <= last && rise == 0; count++) begin
      delay_until(edge_ps + count * core_period_ps + core_period_ps / 2);
      if (alarm === 1'b1)
        rise = count;
      else if (alarm !== 1'b0)
        fail($sformatf("stim line %0d: alarm is %b %0d core edges after the last beat", line, alarm, count));
    end
    if (rise == 0)
      fail($sformatf("stim line %0d: alarm is still low %0d core edges after the last beat", line, last));
    else if (rise < first)
      fail($sformatf("stim line %0d: alarm rose at core edge %0d after the last beat, before edge %0d", line, rise,
                     first));
    else
      $display("%0.3f ns: stim line %0d: alarm rose at core edge %0d after the last beat", now_ns(), line, rise);
  endtask

  // STIMULUS PLAYER
  task automatic play_case(input int quiet_cycles);
    logic [95:0] word;
    logic [23:0] argument;
    longint length_ps;
    bit sent;

    @(negedge fab_clk);
    compare_base = out_taken;
    packet_base = packets_seen;
    compare_on = 1;
    for (int pc = 0; pc < stim_count; pc++) begin
      word = stim[pc];
      argument = word[87:64];
      case (word[95:88])
        CMD_BEAT:
          send_beat(word[63:0], 0, sent);
        CMD_IDLE: begin
          repeat (argument)
            next_drive_point();
          idle_done_ns = now_ns();
        end
        CMD_WAIT_OUT:
          while (packets_seen - packet_base < longint'(argument))
            next_drive_point();
        CMD_READY: begin
          @(negedge fab_clk);
          out_limit = argument == NO_LIMIT ? -1 : out_taken + argument;
        end
        CMD_RESET: begin
          length_ps = argument == 0 ? min_reset_ps : argument * FAB_PERIOD_PS;
          @(negedge fab_clk);
          pulse_reset(word[0], word[1], length_ps, word[2], stim[pc + 1][63:0]);
          sender_reset = 0;
        end
        CMD_MARK:
          mark_armed = 1;
        CMD_RATE: begin
          rate_total = argument;
          rate_serial++;
        end
        CMD_ALARM:
          if (alarm !== word[0])
            fail($sformatf("stim line %0d: alarm is %b, expected %b", pc + 1, alarm, word[0]));
        CMD_ALARM_BY:
          check_alarm_by(pc + 1, int'(argument), word[0]);
        CMD_ALARM_RISE:
          check_alarm_rise(pc + 1, int'(argument[7:0]), int'(argument[15:8]));
        default:
          fail($sformatf("stim line %0d: unknown command %h", pc + 1, word));
      endcase
    end

    while (out_taken - compare_base < expect_count)
      @(posedge fab_clk);
    repeat (quiet_cycles)
      @(posedge fab_clk);
    @(negedge fab_clk);
    if (out_open)
      fail("the output stream ended inside a packet");
    if (mark_armed || mark_served != mark_serial)
      fail("a MARK was not followed by a taken beat and an output header");
    if (rate_done != rate_serial)
      fail($sformatf("a RATE saw %0d of its %0d step results", rate_count, rate_total));
    compare_on = 0;
  endtask

  // RANDOM RESET RUN
  //
  // The run +test=reset_random loads nothing. Each shot sends background packets (a state load,
  // a step that finds the unit unconfigured, an unload, a bad command and a configuration) in
  // random order with random gaps and back-pressure, and pulses core_rst_n, fab_rst_n or both
  // for the minimum length. A shot starts at a swept offset after a beat is taken, on pkt_in for
  // odd seeds and on pkt_out for even ones, the offsets covering every cycle of both clocks for
  // 72 ns, or at a random time. Only framing is checked in the background traffic. After a single
  // reset the stream must return to a packet boundary, and after every shot the probe case is
  // played and compared exactly. After both resets the probe's first beat is already offered
  // while the resets are low. The seed also sets the phase between the two clocks.

  function automatic void build_packet(int kind);
    int track;
    int length;
    packet_beats.delete();
    case (kind)
      0: begin
        track = random_below(31);
        if (track >= PROBE_TRACK)
          track++;
        packet_beats.push_back({4'h5, 12'd32, 48'(track)});
        repeat (32)
          packet_beats.push_back({random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)});
      end
      1: begin
        packet_beats.push_back({4'h7, 12'd8, 48'(random_below(32))});
        repeat (8)
          packet_beats.push_back({random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)});
      end
      2:
        packet_beats.push_back({4'h6, 12'd0, 48'(random_below(32))});
      3: begin
        length = random_below(3);
        packet_beats.push_back({4'(random_below(2) == 0 ? 0 : 8 + random_below(8)), 12'(length),
                                48'(random_below(32'hFFFF_FFFF))});
        repeat (length)
          packet_beats.push_back({random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)});
      end
      default:
        packet_beats.push_back({4'h4, 12'd0, 31'd0, 1'b1, 8'(random_below(256)), 7'd0,
                                1'(random_below(2))});
    endcase
  endfunction

  task automatic background(input int kind);
    int order[5];
    int other;
    int swap;
    bit sent;

    foreach (order[i])
      order[i] = i;
    for (int i = 4; i > 0; i--) begin
      other = random_below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end

    foreach (order[n]) begin
      build_packet(order[n]);
      foreach (packet_beats[i]) begin
        if (!sender_reset && random_below(5) == 0)
          repeat (1 + random_below(3))
            next_drive_point();
        if (sender_reset)
          break;
        send_beat(packet_beats[i], 1, sent);
        if (!sent)
          break;
      end
      if (sender_reset) begin
        if (kind == BOTH)
          return;
        while (fab_rst_n !== 1'b1)
          next_drive_point();
        sender_reset = 0;
      end
    end
  endtask

  task automatic fire(input int kind, input int anchor, input longint offset_ps, input longint in_base,
                      input longint out_base, input int target);
    string name;
    case (anchor)
      AT_INPUT: begin
        wait (in_taken >= in_base + target);
        name = $sformatf("%0d ps after input beat %0d", offset_ps, target);
      end
      AT_OUTPUT: begin
        wait (out_taken >= out_base + target);
        name = $sformatf("%0d ps after output beat %0d", offset_ps, target);
      end
      default:
        name = $sformatf("%0d ps into the traffic", offset_ps);
    endcase
    delay_until(now_ps() + offset_ps);
    $display("%0.3f ns: %s reset %s", now_ns(), kind == CORE ? "core" : kind == FABRIC ? "fabric" : "both",
             name);
    pulse_reset(kind != FABRIC, kind != CORE, min_reset_ps, kind == BOTH && stim[0][95:88] == CMD_BEAT,
                stim[0][63:0]);
  endtask

  task automatic drain();
    longint seen;
    int quiet;
    seen = out_taken;
    quiet = 0;
    while (quiet < PROBE_QUIET_CYCLES) begin
      @(negedge fab_clk);
      if (out_taken != seen) begin
        seen = out_taken;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (out_open)
      fail("the output stream did not return to a packet boundary after the reset");
  endtask

  task automatic shot(input int kind, input int anchor, input longint offset_ps, input int target);
    longint in_base;
    longint out_base;

    @(negedge fab_clk);
    in_base = in_taken;
    out_base = out_taken;
    stall_enable = 1;
    fork
      background(kind);
      fire(kind, anchor, offset_ps, in_base, out_base, target);
    join
    stall_enable = 0;
    sender_reset = 0;
    if (kind != BOTH)
      drain();
    play_case(PROBE_QUIET_CYCLES);
  endtask

  task automatic reset_random();
    int anchor;
    anchor = seed % 2 == 1 ? AT_INPUT : AT_OUTPUT;
    load_case("probe");
    play_case(PROBE_QUIET_CYCLES);
    for (int step = 0; step < SWEEP_STEPS; step++)
      for (int kind = CORE; kind <= BOTH; kind++)
        shot(kind, anchor, step * SWEEP_STEP_PS + plan_below(SWEEP_STEP_PS),
             1 + plan_below(anchor == AT_INPUT ? 40 : 50));
    for (int n = 0; n < RANDOM_SHOTS; n++)
      shot(CORE + n % 3, AT_TIME, 1000 * plan_below(1500), 0);
  endtask

  // FABRIC RESET AT THE LAST STEP BEAT
  //
  // After the reset_fab case its last step is played again, from the state that the case's unload
  // showed just before that step, with fab_rst_n asserted at a swept time after the fabric edge
  // that took the step's last beat on pkt_in. Cycle n of the sweep starts at the n-th core_clk
  // edge after that fabric edge, and the reset is asserted a quarter and three quarters into each
  // of the cycles 1 to 7, which include the cycle in which the decoder takes the beat and the
  // cycles on either side of it. Every point must give one of the two outcomes that the interface
  // note allows. Either the step is in flight, so the case's own result is received once and an
  // unload shows its h, or it is not run, so no result comes and the unload shows the state as
  // loaded. Over the sweep the outcome must change exactly once, from not run to in flight.

  int sweep_track;
  logic [63:0] sweep_step[$];
  logic [63:0] sweep_state[$];
  logic [63:0] sweep_result[$];
  logic [63:0] sweep_committed[$];

  function automatic bit sweep_source();
    int index;
    int base;
    sweep_step.delete();
    sweep_state.delete();
    sweep_result.delete();
    index = stim_count - 1;
    while (index >= 0 && stim[index][95:88] != CMD_BEAT)
      index--;
    while (index >= 0 && stim[index][95:88] == CMD_BEAT && sweep_step.size() < 9) begin
      sweep_step.push_front(stim[index][63:0]);
      index--;
    end
    if (sweep_step.size() != 9 || sweep_step[0][63:48] != {4'h7, 12'd8})
      return 0;
    sweep_track = int'(sweep_step[0][4:0]);

    // The case must end with an unload of that track and then the step's result.
    if (expect_count < 52)
      return 0;
    base = expect_count - 52;
    if (expected[base][63:0] != {4'h6, 12'd32, 48'(sweep_track)}
        || expected[base + 33][63:0] != 64'hF000_0000_0000_0000)
      return 0;
    for (int i = 1; i <= 32; i++)
      sweep_state.push_back(expected[base + i][63:0]);
    base = expect_count - 18;
    for (int i = 0; i < 18; i++)
      sweep_result.push_back(expected[base + i][63:0]);
    return sweep_result[0] == {4'h7, 12'd16, 48'(sweep_track)}
        && sweep_result[17][63:60] == 4'hF && sweep_result[17][16] && sweep_result[17][12:0] == '0;
  endfunction

  function automatic bit unload_seen();
    int position;
    position = 0;
    while (position < sweep_beats.size()) begin
      if (position + int'(sweep_beats[position][59:48]) + 1 >= sweep_beats.size())
        return 0;
      if (sweep_beats[position][63:60] == 4'h6)
        return 1;
      position += int'(sweep_beats[position][59:48]) + 2;
    end
    return 0;
  endfunction

  function automatic bit unload_at(int base, bit after_step);
    logic [15:0] h;
    if (sweep_beats[base] != {4'h6, 12'd32, 48'(sweep_track)} || sweep_beats[base + 33] != 64'hF000_0000_0000_0000)
      return 0;
    for (int k = 0; k < 32; k++) begin
      if (!after_step) begin
        if (sweep_beats[base + 1 + k] != sweep_state[k])
          return 0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          h = sweep_result[1 + k / 2][32 * (k % 2) + 16 * half +: 16];
          if (sweep_beats[base + 1 + k][32 * half + 16 +: 16] != h)
            return 0;
        end
        if (sweep_committed.size() == 32 && sweep_beats[base + 1 + k] != sweep_committed[k])
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      NOT_RUN: return "not run";
      IN_FLIGHT: return "in flight";
      default: return "neither";
    endcase
  endfunction

  task automatic sweep_point(input int cycle, input int quarter, output int outcome);
    longint beat_ps;
    longint edge_ps;
    longint start_ps;
    bit sent;
    bit result_seen;

    @(negedge fab_clk);
    sweep_beats.delete();
    sweep_capture = 1;
    send_beat({4'h5, 12'd32, 48'(sweep_track)}, 0, sent);
    foreach (sweep_state[i])
      send_beat(sweep_state[i], 0, sent);
    foreach (sweep_step[i])
      send_beat(sweep_step[i], 0, sent);

    beat_ps = last_taken_ps;
    edge_ps = core_phase_ps + ((beat_ps - core_phase_ps) / core_period_ps + cycle) * core_period_ps;
    start_ps = clear_of_edges(edge_ps + quarter * core_period_ps / 4, min_reset_ps);
    delay_until(start_ps);
    pulse_reset(0, 1, min_reset_ps, 0, '0);
    sender_reset = 0;
    next_drive_point();
    send_beat({4'h6, 12'd0, 48'(sweep_track)}, 0, sent);
    while (!unload_seen())
      next_drive_point();
    repeat (LAST_BEAT_QUIET_CYCLES)
      @(posedge fab_clk);
    @(negedge fab_clk);
    sweep_capture = 0;

    outcome = -1;
    result_seen = sweep_beats.size() == 52;
    for (int i = 0; result_seen && i < 18; i++)
      result_seen = sweep_beats[i] == sweep_result[i];
    if (sweep_beats.size() == 34 && unload_at(0, 0)) begin
      outcome = NOT_RUN;
    end else if (result_seen && unload_at(18, 1)) begin
      outcome = IN_FLIGHT;
      if (sweep_committed.size() == 0)
        for (int k = 0; k < 32; k++)
          sweep_committed.push_back(sweep_beats[19 + k]);
    end
    $display("%0.3f ns: sweep: fab_rst_n in core cycle %0d.%0d, %0.3f ns after the last step beat: %s", now_ns(),
             cycle, 25 * quarter, (start_ps - beat_ps) / 1000.0, outcome_name(outcome));
    if (outcome < 0) begin
      fail($sformatf("sweep: fab_rst_n in core cycle %0d.%0d gave %0d output beats that are neither outcome",
                     cycle, 25 * quarter, sweep_beats.size()));
      foreach (sweep_beats[i])
        $display("  sweep beat %0d %h", i, sweep_beats[i]);
    end
    if (alarm !== 1'b0)
      fail("sweep: alarm is set");
  endtask

  task automatic last_beat_sweep();
    int outcome;
    int previous;
    int changes;

    if (!sweep_source()) begin
      fail("sweep: the case does not end with an unload and then a committed step of the same track");
      return;
    end
    previous = NOT_RUN;
    changes = 0;
    for (int cycle = 1; cycle <= LAST_BEAT_CYCLES; cycle++)
      for (int quarter = 1; quarter <= 3; quarter += 2) begin
        sweep_point(cycle, quarter, outcome);
        if (outcome != previous && outcome >= 0) begin
          changes++;
          previous = outcome;
        end
      end
    if (changes != 1 || previous != IN_FLIGHT)
      fail($sformatf("sweep: the outcome changed %0d times and ended %s, expected one change from not run to in flight",
                     changes, outcome_name(previous)));
  endtask

  // MAIN SEQUENCE
  initial begin : main
    errors = 0;
    in_taken = 0;
    out_taken = 0;
    fab_edges = 0;
    core_edges = 0;
    packets_seen = 0;
    out_limit = -1;
    ready_count = 0;
    compare_base = 0;
    packet_base = 0;
    compare_on = 0;
    out_stall = 0;
    stall_enable = 0;
    sender_reset = 0;
    sweep_capture = 0;
    last_taken_ps = 0;
    last_in_ns = 0.0;
    last_out_ns = 0.0;
    idle_done_ns = 0.0;
    mark_armed = 0;
    mark_serial = 0;
    mark_served = 0;
    mark_start_ns = 0.0;
    rate_serial = 0;
    rate_seen = 0;
    rate_done = 0;
    rate_total = 0;
    rate_count = 0;
    rate_first_ns = 0.0;
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
    bypass_ready_falls = 0;
    bypass_valid_falls = 0;
    scan_en = 1'b0;
    scan_in = '0;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      end_run();
    end
    show_beats = $test$plusargs("show_beats");
    show_ports = $test$plusargs("show_ports");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    scan_mode = test_name == "scan_mode";
    random_state = xorshift((32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B)) | 32'h1);
    plan_state = xorshift(random_state ^ 32'h6A09_E667);
    stall_state = xorshift(random_state ^ 32'h2545_F491);

    // The fabric clock phase varies with the seed in the random reset run.
    core_period_ps = longint'($floor(core_period_ns * 1000.0 + 0.5));
    core_phase_ps = 1000;
    fab_phase_ps = test_name == "reset_random" ? 1000 + plan_below(FAB_PERIOD_PS) : 3000;
    min_reset_ps = 8 * (core_period_ps > FAB_PERIOD_PS ? core_period_ps : FAB_PERIOD_PS);
    $display("rcu_tb: test %s, seed %0d, core period %0d ps, fabric period %0d ps", test_name, seed,
             core_period_ps, FAB_PERIOD_PS);
    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    delay_until(min_reset_ps + 20000);
    @(negedge fab_clk);
    delay_until(clear_of_edges(now_ps(), 0));
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    if (test_name == "reset_random") begin
      reset_random();
    end else begin
      load_case(test_name);
      play_case(CASE_QUIET_CYCLES);
      if (test_name == "reset_fab")
        last_beat_sweep();
    end
    if (scan_mode === 1'b1 && (bypass_ready_falls == 0 || bypass_valid_falls == 0))
      fail($sformatf("scan mode: %0d resets met pkt_in_ready high and %0d met pkt_out_valid high, need one each",
                     bypass_ready_falls, bypass_valid_falls));
    end_run();
  end

endmodule
