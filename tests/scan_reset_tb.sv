module scan_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 11;
  localparam int LONGEST = 4096;             // cycles unloaded, beyond the longest chain
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real FAB_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 8;           // the minimum reset length, in cycles of each clock

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire [63:0] pkt_out_data;
  wire alarm;

  rcu_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .pkt_in_valid(1'b0),
    .pkt_in_data(64'd0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_data(pkt_out_data),
    .pkt_out_ready(1'b0),
    .alarm(alarm),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [LONGEST-1:0] unload [CHAINS];
  string procedure;

  // RESET PROCEDURES
  // functional: both resets with both clocks at their own periods, then the clocks stop and
  // scan_mode takes the released resets past the synchronizers.
  task automatic functional_reset();
    scan_mode = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      repeat (RESET_CYCLES + 4) begin
        #(CORE_PERIOD_NS / 2) core_clk = 1'b1;
        #(CORE_PERIOD_NS / 2) core_clk = 1'b0;
      end
      repeat (RESET_CYCLES + 4) begin
        #(FAB_PERIOD_NS / 2) fab_clk = 1'b1;
        #(FAB_PERIOD_NS / 2) fab_clk = 1'b0;
      end
    join
    #(SHIFT_PERIOD_NS) core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(SHIFT_PERIOD_NS) scan_mode = 1'b1;
  endtask

  // scan: the test procedure of the specification. Both resets are asserted and released with the
  // clocks stopped, and both clocks run for the minimum reset length in between.
  task automatic scan_reset(input bit clocked);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    #(SHIFT_PERIOD_NS) core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(SHIFT_PERIOD_NS);
    if (clocked) begin
      repeat (RESET_CYCLES) begin
        #(SHIFT_PERIOD_NS / 2) core_clk = 1'b1;
        fab_clk = 1'b1;
        #(SHIFT_PERIOD_NS / 2) core_clk = 1'b0;
        fab_clk = 1'b0;
      end
    end
    #(SHIFT_PERIOD_NS) core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(SHIFT_PERIOD_NS);
  endtask

  initial begin : main
    if (!$value$plusargs("procedure=%s", procedure))
      procedure = "scan";

    case (procedure)
      "functional": functional_reset();
      "scan": scan_reset(1'b1);
      "scan_stopped": scan_reset(1'b0);
      default: begin
        $display("RESET FAIL: unknown procedure %s", procedure);
        $error("unknown procedure");
        $finish;
      end
    endcase
    $display("outputs pkt_in_ready=%b pkt_out_valid=%b alarm=%b pkt_out_data=%h",
             pkt_in_ready, pkt_out_valid, alarm, pkt_out_data);

    // UNLOAD
    // Both clocks follow the shift clock. Each chain's output is sampled before every shift edge.
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS / 2);
    for (int t = 0; t < LONGEST; t++) begin
      for (int k = 0; k < CHAINS; k++)
        unload[k][t] = scan_out[k];
      #(SHIFT_PERIOD_NS / 2) core_clk = 1'b1;
      fab_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2) core_clk = 1'b0;
      fab_clk = 1'b0;
    end
    for (int k = 0; k < CHAINS; k++)
      $display("unload %0d %b", k, unload[k]);
    $display("RESET DONE: %s", procedure);
    $finish;
  end

endmodule
