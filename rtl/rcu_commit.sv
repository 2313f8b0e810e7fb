// Check collection, the commit decision and the state writes of a step.
module rcu_commit
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // CHECKS
  input  logic check_valid,
  input  logic [1:0] check_partition,
  input  logic check_fail,
  input  logic [1:0] check_block,
  input  logic [4:0] shadow_fail,

  // DECISION
  input  logic decide,
  input  logic drain_gru,
  input  logic [4:0] drain_track,
  input  logic alarm,

  // BUFFER READ
  output logic [3:0] commit_group,
  input  logic [3:0][15:0] commit_h,
  input  logic [3:0][15:0] commit_c,

  // PORT A
  output logic [3:0] write_enable,
  output logic [ADDR_WIDTH-1:0] write_address,
  output logic [3:0][31:0] write_data,

  // RESULT
  output logic alarm_set,
  output logic valid_set,
  output logic push,
  output logic [STATUS_WIDTH-1:0] push_status,
  output logic done
);

  // FAILED CHECKS
  logic [12:0] events;
  logic [12:0] failed;
  logic [12:0] failing;

  always_comb begin
    events = '0;
    if (check_valid && check_fail) begin
      events[ST_CHECKSUM_PART + 32'(check_partition)] = 1'b1;
      events[ST_CHECKSUM_BLOCK + 32'(check_block)] = 1'b1;
    end
    events[ST_SHADOW_TANH_C:ST_SHADOW_BLOCK] = shadow_fail;
  end

  assign failing = failed | events;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      failed <= '0;
    end else if (decide) begin
      failed <= '0;
    end else begin
      failed <= failing;
    end
  end

  // DECISION
  logic pass;
  logic writing;
  logic last_write;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_held;

  assign pass = (failing == '0);

  always_comb begin
    status = '0;
    status[12:0] = failing;
    status[ST_COMMITTED] = pass;
    status[ST_ALARM] = alarm || !pass;
  end

  // STATE WRITES
  // Group k writes units 4k to 4k+3, one to each bank, in the 16 cycles from the decision.
  logic [3:0] group;

  assign last_write = writing && (group == 4'd15);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writing <= 1'b0;
      group <= '0;
    end else if (decide && pass) begin
      writing <= 1'b1;
      group <= 4'd1;
    end else if (last_write) begin
      writing <= 1'b0;
      group <= '0;
    end else if (writing) begin
      group <= group + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide) begin
      status_held <= status;
    end
  end

  assign commit_group = group;
  assign write_enable = ((decide && pass) || writing) ? 4'b1111 : 4'b0000;
  assign write_address = {drain_track, group};

  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    assign write_data[bank] = {commit_h[bank], drain_gru ? 16'd0 : commit_c[bank]};
  end

  // RESULT
  // A failed step writes nothing and is reported at once. A committed one is reported with
  // its last write, so that the result read-back comes after every word is in place.
  assign alarm_set = decide && !pass;
  assign push = (decide && !pass) || last_write;
  assign push_status = last_write ? status_held : status;
  assign valid_set = last_write;
  assign done = push;

endmodule
