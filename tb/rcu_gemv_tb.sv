module rcu_gemv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int COLUMNS = 128;
  localparam int WORDS = 512;
  localparam int ACC_BITS = 24;
  localparam int SUM_BITS = 27;
  localparam int RUN_CYCLES = 120000;
  localparam int RESET_CYCLES = 10;           // above the minimum of 8, at the core clock alone
  localparam int RESULT_DELAY = 5;            // last column to drain registers
  localparam int DRAIN_DELAY = 2;             // drain_start to lane 0
  localparam int DRAIN_EARLIEST = 4;          // last column to the first legal drain_start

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

  real    period_ns;
  longint cycle = 0;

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
  longint              pending_cycle;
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
  bit          loaded_before = 1'b0;     // a load went in during the previous cycle
  logic [1:0]  loaded_select;
  logic [8:0]  loaded_addr;
  logic [63:0] loaded_data;
  logic [74:0] reloads [$];                 // {select, addr, data}

  // COUNTS
  int unsigned errors = 0;
  int unsigned blocks_done = 0;
  int unsigned blocks_cut = 0;
  int unsigned drains_started = 0;
  int unsigned lanes_checked = 0;
  int unsigned sums_checked = 0;
  int unsigned resets_done = 0;
  int unsigned loads_done = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int percent();
    return int'($urandom_range(99));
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
    end
  endfunction

  function automatic void take_load(logic [1:0] select, logic [8:0] addr, logic [63:0] data);
    case (select)
      SELECT_A: memory_a[addr] = data;
      SELECT_B: memory_b[addr] = data;
      default: memory_checksum[addr] = data[15:0];
    endcase
    loaded_before = 1'b1;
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
    if (pending)
      blocks_cut++;
    else if (block_open)
      blocks_cut++;
    pending = 1'b0;
    block_open = 1'b0;
    drain_starts.delete();
    drain_plan = -1;
    resets_done++;
  endfunction

  // OUTPUT CHECKS
  task automatic check_outputs();
    longint start;
    bit expect_valid;
    int lane;

    drain_before = drain_now;
    known_before = known_now;
    if (pending && cycle >= pending_cycle) begin
      drain_now = pending_drain;
      sum_now = pending_sum;
      known_now = 1'b1;
      pending = 1'b0;
      blocks_done++;
    end

    while (drain_starts.size() > 1 && drain_starts[1] + DRAIN_DELAY <= cycle)
      void'(drain_starts.pop_front());
    expect_valid = 1'b0;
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

  // CYCLE DRIVER
  task automatic start_reset(int cycles);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left = cycles;
    take_reset();
  endtask

  // Inputs during a reset are random, valids included, since no port may take a transfer then.
  task automatic drive_in_reset();
    bcast_valid = 1'($urandom);
    load_valid = 1'($urandom);
    drain_start = 1'($urandom);
  endtask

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

  task automatic drive_cycle(bit traffic);
    bit column;
    bit last;
    logic [74:0] reload;
    logic [7:0] element;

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
      start_reset(RESET_CYCLES + int'($urandom_range(6)));
      drive_in_reset();
      return;
    end
    loaded_before = 1'b0;

    // COLUMNS
    column = 1'b0;
    if (traffic && !block_open && reloads.size() == 0) begin
      if (gap_left > 0)
        gap_left--;
      else
        open_block(int'($urandom_range(3)), int'($urandom_range(9)), percent() < 40 ? 0 : int'($urandom_range(60)));
    end
    if (block_open && percent() >= gap_percent) begin
      last = block_columns == COLUMNS - 1;
      // The last column moves the drain registers, so it waits for a running drain to finish.
      column = !last || latest_start + LANES <= cycle + RESULT_DELAY - 1;
    end
    if (column) begin
      element = element_value(block_columns);
      bcast_valid = 1'b1;
      bcast_first = block_columns == 0;
      bcast_last = last;
      bcast_addr = 9'(COLUMNS * block_base + block_columns);
      bcast_elem = element;
      take_column(COLUMNS * block_base + block_columns, element, bcast_first, bcast_last);
      block_columns++;
      if (last) begin
        block_open = 1'b0;
        gap_left = percent() < 40 ? 0 : int'($urandom_range(percent() < 50 ? 3 : 60));
        drain_plan = cycle + DRAIN_EARLIEST + (percent() < 35 ? 0 : int'($urandom_range(90)));
        if (percent() < 8)
          reset_at = cycle + 1 + int'($urandom_range(5));
      end
    end

    // LOADS
    if (!column) begin
      if (reloads.size() > 0) begin
        reload = reloads.pop_front();
        load_valid = 1'b1;
        {load_select, load_addr, load_data} = reload;
        take_load(load_select, load_addr, load_data);
      end else if (traffic && percent() < 12) begin
        load_valid = 1'b1;
        load_select = 2'($urandom_range(2));
        load_addr = 9'($urandom);
        load_data = load_select == SELECT_CHECKSUM ? {48'($urandom), checksum_word()} : weight_word();
        take_load(load_select, load_addr, load_data);
      end
    end

    // DRAINS
    if (drain_allowed() && ((drain_plan >= 0 && cycle >= drain_plan) ||
        (cycle < latest_start + DRAIN_DELAY + LANES && percent() < 8) || percent() < 1)) begin
      drain_start = 1'b1;
      drain_starts.push_back(cycle);
      latest_start = cycle;
      drain_plan = -1;
      drains_started++;
    end
  endtask

  task automatic run_cycle(bit traffic);
    @(negedge core_clk);
    check_outputs();
    drive_cycle(traffic);
  endtask

  // FIXED BLOCKS
  // Words 0 to 127 hold every weight at -128 and every checksum at -2048, the largest sums the
  // lanes can see. The other words get random weights and full 16-bit checksums, whose sums wrap.
  task automatic load_all();
    logic [63:0] data;
    for (int select = 0; select < 3; select++) begin
      for (int addr = 0; addr < WORDS; addr++) begin
        if (select == SELECT_CHECKSUM)
          data = addr < COLUMNS ? 64'hF800 : {48'd0, 16'($urandom)};
        else
          data = addr < COLUMNS ? {8{8'h80}} : weight_word();
        run_cycle(1'b0);
        load_valid = 1'b1;
        load_select = 2'(select);
        load_addr = 9'(addr);
        load_data = data;
        take_load(load_select, load_addr, load_data);
      end
    end
  endtask

  task automatic stream_block(int base, int kind, int gaps);
    open_block(base, kind, gaps);
    while (block_open)
      run_cycle(1'b0);
  endtask

  // CLOCK AND WATCHDOG
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(period_ns * (RUN_CYCLES + 2 * WORDS * 3 + 4000));
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    drive_idle();
    start_reset(RESET_CYCLES);
    resets_done = 0;
    while (in_reset)
      run_cycle(1'b0);
    checking = 1'b1;

    load_all();
    stream_block(0, 0, 0);
    stream_block(1, 0, 30);
    stream_block(0, 3, 0);

    for (int step = 0; step < RUN_CYCLES; step++)
      run_cycle(1'b1);

    // END OF RUN
    while (block_open || in_reset || reloads.size() > 0)
      run_cycle(1'b0);
    while (pending || cycle < latest_start + DRAIN_DELAY + LANES + 2)
      run_cycle(1'b0);
    drain_plan = cycle;
    repeat (40)
      run_cycle(1'b0);

    $display("blocks %0d, cut by a reset %0d, resets %0d, loads %0d, drains %0d, lanes checked %0d, sums checked %0d",
             blocks_done, blocks_cut, resets_done, loads_done, drains_started, lanes_checked, sums_checked);
    if (blocks_done < 100 || lanes_checked < 1000 || resets_done < 5)
      fail("the run exercised too little");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
