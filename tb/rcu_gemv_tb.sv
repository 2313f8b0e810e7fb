// Port-level testbench of the GEMV partition against a reference of its blocks and drains.
module rcu_gemv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int COLUMNS = 128;
  localparam int BLOCKS = 4;
  localparam int WORDS = 512;
  localparam int ACC_BITS = 24;
  localparam int SUM_BITS = 27;
  localparam real RESET_NS = 80.0;            // minimum reset length in func mode
  localparam int RESULT_DELAY = 5;            // last column to drain registers
  localparam int DRAIN_DELAY = 2;             // drain_start to lane 0
  localparam int DRAIN_EARLIEST = 4;          // last column to the first legal drain_start
  localparam int RANDOM_CYCLES = 60000;
  localparam int LOADS_CYCLES = 30000;
  localparam int WORKLOAD_STEPS = 48;
  localparam int LAST_OFFSET = COLUMNS + 13;  // reset sweep, to the middle of the last drain
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [1:0] SELECT_A = 2'd0;
  localparam logic [1:0] SELECT_B = 2'd1;
  localparam logic [1:0] SELECT_CHECKSUM = 2'd2;

  // CLOCK AND PORTS
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 bcast_valid = 1'b0;
  logic                 bcast_first = 1'b0;
  logic                 bcast_last = 1'b0;
  logic [8:0]           bcast_addr = '0;
  logic [7:0]           bcast_elem = '0;
  logic                 load_valid = 1'b0;
  logic [1:0]           load_select = '0;
  logic [8:0]           load_addr = '0;
  logic [63:0]          load_data = '0;
  logic                 drain_start = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [1:0]           scan_in = '0;
  wire                  drain_valid;
  wire [ACC_BITS-1:0]   drain_value;
  wire [SUM_BITS-1:0]   drain_sum;
  wire [1:0]            scan_out;

  rcu_gemv dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last(bcast_last),
    .bcast_addr(bcast_addr),
    .bcast_elem(bcast_elem),
    .load_valid(load_valid),
    .load_select(load_select),
    .load_addr(load_addr),
    .load_data(load_data),
    .drain_start(drain_start),
    .drain_valid(drain_valid),
    .drain_value(drain_value),
    .drain_sum(drain_sum),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real    period_ns = 8.333;
  longint cycle = 0;
  longint ticks = 0;
  bit     clock_stopped = 1'b0;
  event   clock_tick;

  always @(posedge core_clk) cycle <= cycle + 1;

  // REFERENCE MEMORIES
  logic [63:0] memory_a [WORDS];
  logic [63:0] memory_b [WORDS];
  logic [15:0] memory_checksum [WORDS];

  // REFERENCE BLOCK AND DRAIN REGISTERS
  int                  lane_sum [LANES];
  int                  checksum_sum;
  logic [ACC_BITS-1:0] drain_now [LANES];
  logic [ACC_BITS-1:0] drain_before [LANES];  // as they were one cycle earlier
  logic [SUM_BITS-1:0] sum_now;
  bit                  known_now = 1'b0;
  bit                  known_before = 1'b0;
  logic [ACC_BITS-1:0] pending_drain [LANES];
  logic [SUM_BITS-1:0] pending_sum;
  bit                  pending = 1'b0;
  longint              pending_cycle = 0;
  longint              last_column_cycle = -1000;
  longint              drain_starts [$];
  longint              latest_start = -1000;

  // DRIVER STATE
  bit          checking = 1'b0;
  bit          in_reset = 1'b0;
  int          reset_left = 0;
  longint      reset_at = -1;
  bit          block_open = 1'b0;
  int          block_columns = 0;
  int          block_base = 0;
  int          gap_percent = 0;
  int          element_kind = 0;
  int          gap_left = 0;
  longint      drain_plan = -1;
  bit          near_loads = 1'b0;        // loads go to the words next to the running column
  bit          loaded_now = 1'b0;        // a load goes in during this cycle
  bit          loaded_before = 1'b0;     // and during the previous one
  logic [1:0]  loaded_select = '0;
  logic [8:0]  loaded_addr = '0;
  logic [63:0] loaded_data = '0;
  logic [74:0] reloads [$];                 // {select, addr, data}

  // COUNTS
  int unsigned errors = 0;
  int unsigned blocks_done = 0;
  int unsigned blocks_cut = 0;
  int unsigned blocks_kept = 0;             // results that reached the drain registers before a reset
  int unsigned drains_started = 0;
  int unsigned lanes_checked = 0;
  int unsigned sums_checked = 0;
  int unsigned resets_done = 0;
  int unsigned loads_done = 0;
  int unsigned near_loads_done = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int percent();
    return int'($urandom_range(99));
  endfunction

  function automatic int reset_cycles();
    return int'($ceil(RESET_NS / period_ns));
  endfunction

  // STIMULUS VALUES
  function automatic logic [7:0] extreme_byte();
    case ($urandom_range(4))
      0: return 8'h80;
      1: return 8'h7F;
      2: return 8'hFF;
      3: return 8'h01;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [63:0] weight_word();
    logic [63:0] word;
    int kind = percent();
    for (int k = 0; k < 8; k++) begin
      if (kind < 70)
        word[8*k +: 8] = 8'($urandom);
      else if (kind < 85)
        word[8*k +: 8] = 8'h80;
      else
        word[8*k +: 8] = extreme_byte();
    end
    return word;
  endfunction

  function automatic logic [15:0] checksum_word();
    case ($urandom_range(9))
      0, 1: return 16'hF800;                  // -2048, the legal extreme
      2: return 16'h8000;
      3: return 16'h7FFF;
      4: return 16'($urandom_range(4080)) - 16'd2048;
      default: return 16'($urandom);          // full words, the sum wraps
    endcase
  endfunction

  // The checksum of a column is the sum of its 16 weights, as the top loads it.
  function automatic logic [15:0] column_sum(int addr);
    int total = 0;
    for (int k = 0; k < 8; k++) begin
      total += int'($signed(memory_a[addr][8*k +: 8]));
      total += int'($signed(memory_b[addr][8*k +: 8]));
    end
    return 16'(total);
  endfunction

  function automatic logic [7:0] element_value(int column);
    case (element_kind)
      0: return 8'h80;
      1: return 8'h7F;
      2: return extreme_byte();
      3: return (column % 2 == 0) ? 8'h80 : 8'h7F;
      default: return 8'($urandom);
    endcase
  endfunction

  // IGNORED INPUTS
  // Every field that the port rules say is ignored gets random values, so that a design that
  // looks at it anyway shows up.
  task automatic drive_idle();
    int flags = int'($urandom_range(2));
    bcast_valid = 1'b0;
    bcast_first = (flags == 1);
    bcast_last = (flags == 2);
    bcast_addr = 9'($urandom);
    bcast_elem = 8'($urandom);
    load_valid = 1'b0;
    load_select = 2'($urandom);
    load_addr = 9'($urandom);
    load_data = {$urandom, $urandom};
    drain_start = 1'b0;
  endtask

  // Inputs during a reset are random, valids included, since no port may take a transfer then.
  task automatic drive_in_reset();
    bcast_valid = 1'($urandom);
    load_valid = 1'($urandom);
    drain_start = 1'($urandom);
  endtask

  // REFERENCE STEPS
  function automatic void take_column(int addr, logic [7:0] element, bit first, bit last);
    logic [7:0] weight;
    if (first) begin
      foreach (lane_sum[lane])
        lane_sum[lane] = 0;
      checksum_sum = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      weight = (lane < 8) ? memory_a[addr][8*lane +: 8] : memory_b[addr][8*(lane-8) +: 8];
      lane_sum[lane] += int'($signed(weight)) * int'($signed(element));
    end
    checksum_sum += int'($signed(memory_checksum[addr])) * int'($signed(element));
    if (last) begin
      foreach (pending_drain[lane])
        pending_drain[lane] = ACC_BITS'(lane_sum[lane]);
      pending_sum = SUM_BITS'(checksum_sum);
      pending = 1'b1;
      pending_cycle = cycle + RESULT_DELAY;
      last_column_cycle = cycle;
    end
  endfunction

  function automatic void take_load(logic [1:0] select, logic [8:0] addr, logic [63:0] data);
    case (select)
      SELECT_A: memory_a[addr] = data;
      SELECT_B: memory_b[addr] = data;
      default: memory_checksum[addr] = data[15:0];
    endcase
    loaded_now = 1'b1;
    loaded_select = select;
    loaded_addr = addr;
    loaded_data = data;
    loads_done++;
  endfunction

  // A load in the cycle before the reset may or may not reach the memory, so it is written
  // again after the reset. Results in flight and a running drain are lost, and the drain
  // registers keep the last results that reached them.
  function automatic void take_reset();
    if (loaded_before)
      reloads.push_back({loaded_select, loaded_addr, loaded_data});
    loaded_before = 1'b0;
    loaded_now = 1'b0;
    if (pending || block_open)
      blocks_cut++;
    else if (known_now && cycle - last_column_cycle <= RESULT_DELAY + LANES + DRAIN_DELAY)
      blocks_kept++;
    pending = 1'b0;
    block_open = 1'b0;
    drain_starts.delete();
    drain_plan = -1;
    resets_done++;
  endfunction

  // MODEL AND OUTPUT CHECKS
  // The model moves on a quarter period after each rising edge, where the inputs change, and the
  // outputs are compared a quarter period before the next one. Inputs and checks therefore stay
  // away from both edges.
  function automatic void advance_model();
    drain_before = drain_now;
    known_before = known_now;
    loaded_before = loaded_now;
    loaded_now = 1'b0;
    if (pending && cycle >= pending_cycle) begin
      drain_now = pending_drain;
      sum_now = pending_sum;
      known_now = 1'b1;
      pending = 1'b0;
      blocks_done++;
    end
  endfunction

  task automatic check_outputs();
    longint start;
    bit expect_valid;
    int lane;

    while (drain_starts.size() > 1 && drain_starts[1] + DRAIN_DELAY <= cycle)
      void'(drain_starts.pop_front());
    expect_valid = 1'b0;
    lane = 0;
    if (drain_starts.size() > 0) begin
      start = drain_starts[0];
      expect_valid = start + DRAIN_DELAY <= cycle && cycle < start + DRAIN_DELAY + LANES;
      lane = int'(cycle - start - DRAIN_DELAY);
      if (drain_starts.size() == 1 && cycle >= start + DRAIN_DELAY + LANES)
        void'(drain_starts.pop_front());
    end

    if (!checking)
      return;
    if (drain_valid !== expect_valid)
      fail($sformatf("drain_valid is %b, expected %b", drain_valid, expect_valid));
    if (expect_valid && known_before) begin
      lanes_checked++;
      if (drain_value !== drain_before[lane])
        fail($sformatf("lane %0d drained as %h, expected %h", lane, drain_value, drain_before[lane]));
    end
    if (known_now) begin
      sums_checked++;
      if (drain_sum !== sum_now)
        fail($sformatf("drain_sum is %h, expected %h", drain_sum, sum_now));
    end
  endtask

  task automatic cycle_begin();
    @(posedge core_clk);
    #(period_ns / 4.0);
    advance_model();
  endtask

  task automatic cycle_end();
    #(period_ns / 2.0);
    check_outputs();
  endtask

  // PORT ACTIONS
  function automatic bit drain_allowed();
    if (!known_now && !pending)
      return 1'b0;
    return !pending || cycle + 1 >= pending_cycle;
  endfunction

  function automatic void open_block(int base, int kind, int gaps);
    block_open = 1'b1;
    block_columns = 0;
    block_base = base;
    element_kind = kind;
    gap_percent = gaps;
  endfunction

  // The last column moves the drain registers, so it waits for a running drain to finish.
  function automatic bit column_allowed();
    if (block_columns != COLUMNS - 1)
      return 1'b1;
    return latest_start + LANES <= cycle + RESULT_DELAY - 1;
  endfunction

  task automatic put_column();
    logic [7:0] element = element_value(block_columns);
    bcast_valid = 1'b1;
    bcast_first = block_columns == 0;
    bcast_last = block_columns == COLUMNS - 1;
    bcast_addr = 9'(COLUMNS * block_base + block_columns);
    bcast_elem = element;
    take_column(COLUMNS * block_base + block_columns, element, bcast_first, bcast_last);
    block_columns++;
    if (bcast_last)
      block_open = 1'b0;
  endtask

  task automatic put_load(logic [1:0] select, logic [8:0] addr, logic [63:0] data);
    load_valid = 1'b1;
    load_select = select;
    load_addr = addr;
    load_data = data;
    take_load(select, addr, data);
  endtask

  task automatic put_random_load();
    logic [1:0] select = 2'($urandom_range(2));
    logic [8:0] addr = 9'($urandom);
    if (near_loads && block_open) begin
      addr = 9'(COLUMNS * block_base + block_columns - int'($urandom_range(1)));
      near_loads_done++;
    end
    put_load(select, addr, select == SELECT_CHECKSUM ? {48'($urandom), checksum_word()} : weight_word());
  endtask

  task automatic put_drain();
    drain_start = 1'b1;
    drain_starts.push_back(cycle);
    latest_start = cycle;
    drain_plan = -1;
    drains_started++;
  endtask

  task automatic put_reload();
    logic [74:0] reload = reloads.pop_front();
    put_load(reload[74:73], reload[72:64], reload[63:0]);
  endtask

  // RANDOM TRAFFIC
  task automatic start_reset(int cycles);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left = cycles;
    take_reset();
  endtask

  task automatic drive_cycle(bit traffic);
    bit column;

    drive_idle();

    // RESETS
    if (in_reset) begin
      reset_left--;
      if (reset_left > 0) begin
        drive_in_reset();
        return;
      end
      core_rst_n = 1'b1;
      in_reset = 1'b0;
    end else if (traffic && (cycle == reset_at || $urandom_range(9999) == 0)) begin
      reset_at = -1;
      start_reset(reset_cycles() + int'($urandom_range(6)));
      drive_in_reset();
      return;
    end

    // COLUMNS
    column = 1'b0;
    if (traffic && !block_open && reloads.size() == 0) begin
      if (gap_left > 0)
        gap_left--;
      else
        open_block(int'($urandom_range(3)), int'($urandom_range(9)), percent() < 40 ? 0 : int'($urandom_range(60)));
    end
    if (block_open && percent() >= gap_percent)
      column = column_allowed();
    if (column) begin
      put_column();
      if (!block_open) begin
        gap_left = percent() < 40 ? 0 : int'($urandom_range(percent() < 50 ? 3 : 60));
        drain_plan = cycle + DRAIN_EARLIEST + (percent() < 35 ? 0 : int'($urandom_range(90)));
        if (percent() < 8)
          reset_at = cycle + 1 + int'($urandom_range(5));
      end
    end

    // LOADS
    if (!column) begin
      if (reloads.size() > 0)
        put_reload();
      else if (traffic && percent() < (near_loads ? 40 : 12))
        put_random_load();
    end

    // DRAINS
    if (drain_allowed() && ((drain_plan >= 0 && cycle >= drain_plan) ||
        (cycle < latest_start + DRAIN_DELAY + LANES && percent() < 8) || percent() < 1))
      put_drain();
  endtask

  task automatic run_cycle(bit traffic);
    cycle_begin();
    drive_cycle(traffic);
    cycle_end();
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      cycle_begin();
      drive_idle();
      cycle_end();
    end
  endtask

  task automatic finish_traffic();
    while (block_open || in_reset || reloads.size() > 0)
      run_cycle(1'b0);
    while (pending || cycle < latest_start + DRAIN_DELAY + LANES + 2)
      run_cycle(1'b0);
  endtask

  // FIXED BLOCKS
  // Words 0 to 127 hold every weight at -128 and every checksum at -2048, the largest sums the
  // lanes can see. The other words get random weights and full 16-bit checksums, whose sums wrap.
  task automatic load_extremes();
    logic [63:0] data;
    for (int select = 0; select < 3; select++) begin
      for (int addr = 0; addr < WORDS; addr++) begin
        if (select == SELECT_CHECKSUM)
          data = addr < COLUMNS ? 64'hF800 : {48'd0, 16'($urandom)};
        else
          data = addr < COLUMNS ? {8{8'h80}} : weight_word();
        cycle_begin();
        drive_idle();
        put_load(2'(select), 9'(addr), data);
        cycle_end();
      end
    end
  endtask

  // Random weights, and the column sums of them as checksums.
  task automatic load_random_weights();
    for (int select = 0; select < 3; select++) begin
      for (int addr = 0; addr < WORDS; addr++) begin
        cycle_begin();
        drive_idle();
        if (select == SELECT_CHECKSUM)
          put_load(SELECT_CHECKSUM, 9'(addr), {48'($urandom), column_sum(addr)});
        else
          put_load(2'(select), 9'(addr), {$urandom, $urandom});
        cycle_end();
      end
    end
  endtask

  task automatic stream_block(int base, int kind, int gaps);
    open_block(base, kind, gaps);
    while (block_open)
      run_cycle(1'b0);
  endtask

  // TESTS
  task automatic test_random();
    load_extremes();
    stream_block(0, 0, 0);
    stream_block(1, 0, 30);
    stream_block(0, 3, 0);
    for (int step = 0; step < RANDOM_CYCLES; step++)
      run_cycle(1'b1);
    finish_traffic();
    if (blocks_done < 100 || lanes_checked < 1000 || resets_done < 3)
      fail("the run exercised too little");
  endtask

  // Loads in the gaps of running blocks, to the word that the next column reads or that the
  // last one read.
  task automatic test_loads();
    load_extremes();
    near_loads = 1'b1;
    for (int step = 0; step < LOADS_CYCLES; step++)
      run_cycle(1'b1);
    finish_traffic();
    if (blocks_done < 40 || near_loads_done < 1000)
      fail("the run exercised too little");
  endtask

  // LSTM steps as the top runs them: four blocks of 128 columns without gaps, back to back, and
  // each block drained from cycle E + 4 + 16p for partition p, with the g block at E + 4 +
  // {0, 16, 48, 80}. The partition number goes round with each step.
  task automatic test_workload();
    int offset;
    longint stream_start;
    load_random_weights();
    stream_start = cycle + 1;
    for (int step = 0; step < WORKLOAD_STEPS; step++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        open_block(block, 9, 0);
        while (block_open) begin
          cycle_begin();
          drive_idle();
          put_column();
          if (drain_plan >= 0 && cycle >= drain_plan)
            put_drain();
          cycle_end();
        end
        case (step % 4)
          0: offset = 0;
          1: offset = 16;
          2: offset = block == 2 ? 48 : 32;
          default: offset = block == 2 ? 80 : 48;
        endcase
        drain_plan = last_column_cycle + DRAIN_EARLIEST + offset;
      end
    end
    $display("FIGURE step_cycles %0d", (cycle + 1 - stream_start) / WORKLOAD_STEPS);
    while (drain_plan >= 0) begin
      cycle_begin();
      drive_idle();
      if (cycle >= drain_plan)
        put_drain();
      cycle_end();
    end
    finish_traffic();
    if (blocks_done != WORKLOAD_STEPS * BLOCKS || lanes_checked != WORKLOAD_STEPS * BLOCKS * LANES)
      fail("not every block was drained");
  endtask

  // One reset at a given cycle of a block, with the results of the block before it in the drain
  // registers. With the clock stopped, the reset begins and ends between two edges.
  task automatic reset_in_block(int offset, bit stopped, int access);
    int drain_at;

    if (offset <= COLUMNS - 8)
      drain_at = offset < 6 ? 0 : offset - 6;
    else if (offset > COLUMNS + DRAIN_EARLIEST)
      drain_at = COLUMNS - 1 + DRAIN_EARLIEST;
    else
      drain_at = COLUMNS - 30;

    open_block(int'($urandom_range(3)), int'($urandom_range(9)), 0);
    for (int step = 0; step < offset; step++) begin
      cycle_begin();
      drive_idle();
      if (block_open && column_allowed())
        put_column();
      if (step == drain_at && drain_allowed())
        put_drain();
      cycle_end();
    end

    cycle_begin();
    drive_idle();
    if (stopped) begin
      clock_stopped = 1'b1;
      @(clock_tick);
      #(period_ns * real'($urandom_range(1, 99)) / 400.0);
      core_rst_n = 1'b0;
      take_reset();
      drive_in_reset();
      #(period_ns / 8.0);
      check_outputs();
      #(RESET_NS);
      drive_idle();
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      take_reset();
      drive_in_reset();
      cycle_end();
      repeat (reset_cycles() - 1) begin
        cycle_begin();
        drive_idle();
        drive_in_reset();
        cycle_end();
      end
      cycle_begin();
      drive_idle();
      core_rst_n = 1'b1;
    end

    // ACCESS IN THE FIRST CYCLE
    case (access)
      0: put_drain();
      1: put_random_load();
      default: begin
        open_block(int'($urandom_range(3)), int'($urandom_range(9)), 0);
        put_column();
      end
    endcase

    if (stopped) begin
      do @(clock_tick); while (ticks % 2 == 0);
      #(period_ns / 4.0);
      clock_stopped = 1'b0;
    end
    cycle_end();

    if (!block_open)
      open_block(int'($urandom_range(3)), int'($urandom_range(9)), percent() < 50 ? 0 : 20);
    while (block_open)
      run_cycle(1'b0);
    drain_plan = cycle + DRAIN_EARLIEST;
    while (drain_plan >= 0 || pending)
      run_cycle(1'b0);
    while (cycle < latest_start + DRAIN_DELAY + LANES + 1)
      run_cycle(1'b0);
  endtask

  task automatic test_resets(bit stopped);
    load_extremes();
    stream_block(1, 9, 0);
    drain_plan = cycle + DRAIN_EARLIEST;
    while (drain_plan >= 0 || pending)
      run_cycle(1'b0);
    for (int offset = 0; offset <= LAST_OFFSET; offset++)
      reset_in_block(offset, stopped, offset % 3);
    finish_traffic();
    if (resets_done != LAST_OFFSET + 1 || blocks_kept < 5 || blocks_cut < COLUMNS)
      fail("the run exercised too little");
  endtask

  // CLOCK AND WATCHDOG
  // The clock holds its level while it is stopped, and the edges keep their times.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ticks++;
      ->clock_tick;
      if (!clock_stopped)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int unsigned seed;
    string test_name;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($urandom(seed));

    drive_idle();
    start_reset(reset_cycles());
    resets_done = 0;
    while (in_reset)
      run_cycle(1'b0);
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "loads": test_loads();
      "reset_block": test_resets(1'b0);
      "reset_stopped": test_resets(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // END OF RUN
    idle_cycles(40);
    $display("%s: blocks %0d, cut by a reset %0d, kept through a reset %0d, resets %0d, loads %0d, drains %0d, lanes checked %0d, sums checked %0d",
             test_name, blocks_done, blocks_cut, blocks_kept, resets_done, loads_done, drains_started,
             lanes_checked, sums_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
