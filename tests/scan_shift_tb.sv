module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MARGIN = 64;                // cycles shifted beyond the longest chain

  logic clk;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Both clocks run from the one shift clock, and the resets are held inactive, since scan_mode
  // takes them to the flip-flops without their synchronizers.
`ifdef SCAN_TOP
  rcu_top dut (
    .core_clk(clk),
    .fab_clk(clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .pkt_in_valid(1'b0),
    .pkt_in_data(64'd0),
    .pkt_in_ready(),
    .pkt_out_valid(),
    .pkt_out_data(),
    .pkt_out_ready(1'b0),
    .alarm(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rcu_gemv dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .bcast_valid(1'b0),
    .bcast_first(1'b0),
    .bcast_last(1'b0),
    .bcast_addr(9'd0),
    .bcast_elem(8'd0),
    .load_valid(1'b0),
    .load_select(2'd0),
    .load_addr(9'd0),
    .load_data(64'd0),
    .drain_start(1'b0),
    .drain_valid(),
    .drain_value(),
    .drain_sum(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int expected[CHAINS];
  int longest;
  int cycles;
  int unsigned seed;
  int errors;
  bit pattern[CHAINS][];
  bit seen[CHAINS][];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Chain k sees scan_out at cycle t equal to its own input of cycle t - length. Any other delay,
  // or another chain's pattern, shows where the chain is cut, shortened or crossed.
  function automatic int delay_of(bit from[], bit to[]);
    for (int delay = 0; delay < cycles - MARGIN / 2; delay++) begin
      bit match;
      match = 1;
      for (int t = delay; t < cycles && match; t++)
        if (to[t] != from[t - delay])
          match = 0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin : main
    logic [31:0] state;
    errors = 0;
    clk = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $display("SCAN FAIL: no +length%0d given", k);
        $finish;
      end
      if (expected[k] > longest)
        longest = expected[k];
    end
    cycles = longest + MARGIN;

    // PATTERNS
    // Each chain gets its own random sequence, led by zeros that flush the chain.
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[2 * cycles];
      seen[k] = new[cycles];
      state = xorshift(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (k * 32'h2545_F491) | 32'h1);
      for (int t = 0; t < 2 * cycles; t++) begin
        state = xorshift(state);
        pattern[k][t] = t < cycles ? 1'b0 : state[7];
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the shift edge.
    #(SHIFT_PERIOD_NS / 2);
    for (int t = 0; t < 2 * cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= cycles)
          seen[k][t - cycles] = scan_out[k] === 1'b1;
        if (t >= cycles && scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1 && errors < 20) begin
          errors++;
          $display("chain %0d: scan_out is %b at cycle %0d", k, scan_out[k], t - cycles);
        end
        scan_in[k] = pattern[k][t];
      end
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
    end

    // COMPARISON
    for (int k = 0; k < CHAINS; k++) begin
      bit from[];
      int measured;
      from = new[cycles];
      for (int t = 0; t < cycles; t++)
        from[t] = pattern[k][cycles + t];
      measured = delay_of(from, seen[k]);
      if (measured == expected[k]) begin
        $display("chain %0d: length %0d, as expected", k, measured);
      end else begin
        errors++;
        if (measured < 0)
          $display("chain %0d: expected length %0d, its pattern never came out", k, expected[k]);
        else
          $display("chain %0d: expected length %0d, measured %0d", k, expected[k], measured);
        for (int other = 0; other < CHAINS; other++) begin
          int crossed;
          if (other == k)
            continue;
          for (int t = 0; t < cycles; t++)
            from[t] = pattern[other][cycles + t];
          crossed = delay_of(from, seen[k]);
          if (crossed >= 0)
            $display("chain %0d: carries the pattern of scan_in[%0d] after %0d cycles", k, other, crossed);
        end
      end
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d errors", errors);
    if (errors != 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
