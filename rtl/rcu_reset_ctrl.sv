// Both reset ports synchronized into both clocks.
module rcu_reset_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  // Each raw reset clears one synchronizer and is sampled by the other.
  /* verilator lint_off SYNCASYNCNET */
  input  logic core_rst_n,
  input  logic fab_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_mode,
  output logic core_rst_core_n,
  output logic core_rst_fab_n,
  output logic fab_rst_fab_n,
  output logic fab_rst_core_n
);

  logic core_sync_core;
  logic core_sync_fab;
  logic fab_sync_fab;
  logic fab_sync_core;

  // OWN CLOCK, IMMEDIATE ASSERTION
  rcu_sync u_core_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_sync_core)
  );

  rcu_sync u_fab_fab (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (1'b1),
    .q     (fab_sync_fab)
  );

  // OTHER CLOCK, SYNCHRONIZED ASSERTION
  // These two have no clear, so that a reset from the other clock reaches the logic only on an
  // edge of its own clock, and pkt_in_ready or pkt_out_valid never fall between fabric edges.
  rcu_sync u_core_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sync_fab)
  );

  rcu_sync u_fab_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_sync_core)
  );

  // SCAN BYPASS
  assign core_rst_core_n = scan_mode ? core_rst_n : core_sync_core;
  assign core_rst_fab_n = scan_mode ? core_rst_n : core_sync_fab;
  assign fab_rst_fab_n = scan_mode ? fab_rst_n : fab_sync_fab;
  assign fab_rst_core_n = scan_mode ? fab_rst_n : fab_sync_core;

endmodule
