// Configuration registers, scale table, load flags, track valid bits and the alarm.
module rcu_config
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // CONFIGURATION PACKET
  input  logic config_write,
  input  logic config_gru,
  input  logic [7:0] config_tolerance,
  input  logic config_alarm_clear,

  // SCALE TABLE WRITE
  input  logic scale_write,
  input  logic [1:0] scale_entry,
  input  logic [15:0] scale_write_mult,
  input  logic [4:0] scale_write_shift,

  // LOAD FLAGS
  input  logic set_weights_loaded,
  input  logic set_checksums_loaded,
  input  logic set_scales_loaded,

  // TRACK VALID
  input  logic load_valid_set,
  input  logic [4:0] load_track,
  input  logic commit_valid_set,
  input  logic [4:0] commit_track,

  // ALARM
  input  logic alarm_set,
  input  logic bad_command,
  input  logic unconfigured_step,

  output logic gru,
  output logic [7:0] tolerance,
  output logic configured,
  output logic [3:0][15:0] scale_mult,
  output logic [3:0][4:0] scale_shift,
  output logic [TRACKS-1:0] track_valid,
  output logic alarm
);

  // CELL TYPE, TOLERANCE, FLAGS
  logic weights_loaded;
  logic checksums_loaded;
  logic scales_loaded;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gru <= 1'b0;
      tolerance <= '0;
      weights_loaded <= 1'b0;
      checksums_loaded <= 1'b0;
      scales_loaded <= 1'b0;
    end else begin
      if (config_write) begin
        gru <= config_gru;
        tolerance <= config_tolerance;
      end
      if (set_weights_loaded) begin
        weights_loaded <= 1'b1;
      end
      if (set_checksums_loaded) begin
        checksums_loaded <= 1'b1;
      end
      if (set_scales_loaded) begin
        scales_loaded <= 1'b1;
      end
    end
  end

  assign configured = weights_loaded && checksums_loaded && scales_loaded;

  // ALARM
  // A failed step and an alarm clear never meet, because a configuration packet waits until
  // no step is in flight. A bad command or a step that finds the unit unconfigured never meets a
  // clear either, since the decoder holds one packet at a time.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm <= 1'b0;
    end else if (alarm_set || bad_command || unconfigured_step) begin
      alarm <= 1'b1;
    end else if (config_write && config_alarm_clear) begin
      alarm <= 1'b0;
    end
  end

  // TRACK VALID
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_valid <= '0;
    end else begin
      for (int track = 0; track < TRACKS; track++) begin
        if ((load_valid_set && load_track == 5'(track)) || (commit_valid_set && commit_track == 5'(track))) begin
          track_valid[track] <= 1'b1;
        end
      end
    end
  end

  // SCALE TABLE
  logic scale_clk;

  rcu_clock_gate u_scale_gate (
    .clk(core_clk),
    .enable(scale_write),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_mult <= '0;
      scale_shift <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (scale_write && scale_entry == 2'(entry)) begin
          scale_mult[entry] <= scale_write_mult;
          scale_shift[entry] <= scale_write_shift;
        end
      end
    end
  end

endmodule
