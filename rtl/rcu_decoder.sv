// Input packet decoder: ordering rules, loads, configuration and step issue.
module rcu_decoder
  import rcu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,                       // fab reset in core_clk, drops the packet

  // INPUT FIFO
  input  logic beat_valid,
  input  logic [63:0] beat_data,
  output logic beat_ready,

  // UNIT STATUS
  input  logic [1:0] in_flight,
  input  logic [1:0] jobs,
  input  logic [TRACKS-1:0] busy_tracks,
  input  logic x_free,
  input  logic configured,
  input  logic alarm,

  // PARTITION LOADS
  output logic load_valid,
  output logic [1:0] load_partition,
  output logic [1:0] load_select,
  output logic [ADDR_WIDTH-1:0] load_addr,
  output logic [63:0] load_data,

  // CONFIGURATION
  output logic config_write,
  output logic config_gru,
  output logic [7:0] config_tolerance,
  output logic config_alarm_clear,
  output logic scale_write,
  output logic [1:0] scale_entry,
  output logic [15:0] scale_mult,
  output logic [4:0] scale_shift,
  output logic set_weights_loaded,
  output logic set_checksums_loaded,
  output logic set_scales_loaded,

  // STATE LOAD
  output logic [3:0] state_write_enable,
  output logic [ADDR_WIDTH-1:0] state_write_address,
  output logic [3:0][31:0] state_write_data,
  output logic valid_set,
  output logic [4:0] track,

  // STEP
  output logic x_write,
  output logic [2:0] x_beat,
  output logic [63:0] x_data,
  output logic issue,

  // JOBS
  output logic job_push,
  output logic [1:0] job_kind,
  output logic [4:0] job_field,
  output logic [3:0] job_opcode,
  output logic [STATUS_WIDTH-1:0] job_status,

  // ALARM
  output logic bad_command,
  output logic unconfigured_step
);

  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_UNLOAD = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  typedef enum logic [1:0] {
    TAKE_HEADER,
    WAIT_TURN,
    TAKE_STEP,
    TAKE_PAYLOAD
  } state_t;

  state_t state;
  logic accept;

  assign beat_ready = (state != WAIT_TURN);
  assign accept = beat_valid && beat_ready;

  // HEADER
  logic [3:0] opcode;
  logic [11:0] length;
  logic [1:0] header_partition;
  logic header_bank;
  logic [16:0] fields;                          // header bits [16:0]
  logic bad;
  logic incoming_bad;
  logic [3:0] incoming_opcode;
  logic [11:0] incoming_length;

  assign incoming_opcode = beat_data[63:60];
  assign incoming_length = beat_data[59:48];

  always_comb begin
    case (incoming_opcode)
      OP_WEIGHT_LOAD, OP_CHECKSUM_LOAD, OP_SCALE_LOAD: begin
        incoming_bad = 1'b0;
      end
      OP_CONFIG, OP_STATE_UNLOAD: begin
        incoming_bad = (incoming_length != 12'd0);
      end
      OP_STATE_LOAD: begin
        incoming_bad = (incoming_length != 12'(STATE_BEATS));
      end
      OP_STEP: begin
        incoming_bad = (incoming_length != 12'(STEP_BEATS));
      end
      default: begin
        incoming_bad = 1'b1;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (state == TAKE_HEADER && accept) begin
      opcode <= incoming_opcode;
      length <= incoming_length;
      header_partition <= beat_data[41:40];
      header_bank <= beat_data[32];
      fields <= beat_data[16:0];
      bad <= incoming_bad;
    end
  end

  assign track = fields[4:0];

  // TURN
  // A step may issue next to one other step or result. Every other packet, and a step that
  // cannot run, waits for an idle unit.
  logic is_step;
  logic idle;
  logic step_turn;
  logic turn;
  logic [2:0] occupied;

  assign is_step = !bad && (opcode == OP_STEP) && configured;
  assign idle = (in_flight == 2'd0) && (jobs == 2'd0);
  assign occupied = {1'b0, in_flight} + {1'b0, jobs};
  assign step_turn = (occupied < 3'd2) && !busy_tracks[track] && x_free;
  assign turn = (state == WAIT_TURN) && (is_step ? step_turn : idle);

  // PAYLOAD COUNT
  logic [11:0] count;
  logic last;
  logic [ADDR_WIDTH-1:0] address;

  assign last = (count == length - 12'd1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= TAKE_HEADER;
      count <= '0;
    end else if (!fab_rst_n) begin
      state <= TAKE_HEADER;
      count <= '0;
    end else begin
      case (state)
        TAKE_HEADER: begin
          if (accept) begin
            state <= WAIT_TURN;
          end
        end
        WAIT_TURN: begin
          count <= '0;
          if (turn) begin
            if (is_step) begin
              state <= TAKE_STEP;
            end else if (length == 12'd0 || (!bad && (opcode == OP_CONFIG || opcode == OP_STATE_UNLOAD))) begin
              state <= TAKE_HEADER;
            end else begin
              state <= TAKE_PAYLOAD;
            end
          end
        end
        default: begin
          if (accept) begin
            count <= count + 12'd1;
            if (last) begin
              state <= TAKE_HEADER;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (turn) begin
      address <= fields[8:0];
    end else if (accept) begin
      address <= address + 9'd1;
    end
  end

  logic payload;

  assign payload = (state == TAKE_PAYLOAD) && accept && !bad;

  // WEIGHT AND CHECKSUM LOADS
  assign load_valid = payload && (opcode == OP_WEIGHT_LOAD || opcode == OP_CHECKSUM_LOAD);
  assign load_partition = header_partition;
  assign load_select = (opcode == OP_CHECKSUM_LOAD) ? SELECT_CHECKSUM : (header_bank ? SELECT_WEIGHT_B : SELECT_WEIGHT_A);
  assign load_addr = address;
  assign load_data = beat_data;

  // The flags are set by the header, so a load cut by a fab reset still counts as loaded.
  logic start;

  assign start = turn && !bad;
  assign set_weights_loaded = start && (opcode == OP_WEIGHT_LOAD);
  assign set_checksums_loaded = start && (opcode == OP_CHECKSUM_LOAD);
  assign set_scales_loaded = start && (opcode == OP_SCALE_LOAD);

  // SCALE LOAD
  assign scale_write = payload && (opcode == OP_SCALE_LOAD);
  assign scale_entry = address[1:0];
  assign scale_mult = beat_data[15:0];
  assign scale_shift = beat_data[20:16];

  // CONFIGURATION
  assign config_write = start && (opcode == OP_CONFIG);
  assign config_gru = fields[0];
  assign config_tolerance = fields[15:8];
  assign config_alarm_clear = fields[16];

  // STATE LOAD
  // Beat k holds units 2k and 2k+1, which lie in banks 0 and 1 for even k and 2 and 3 for odd k.
  logic state_beat;

  assign state_beat = payload && (opcode == OP_STATE_LOAD);
  assign state_write_enable = !state_beat ? 4'b0000 : (count[0] ? 4'b1100 : 4'b0011);
  assign state_write_address = {track, count[4:1]};
  assign state_write_data = {beat_data[63:32], beat_data[31:0], beat_data[63:32], beat_data[31:0]};
  assign valid_set = state_beat && last;

  // STEP
  assign x_write = (state == TAKE_STEP) && accept;
  assign x_beat = count[2:0];
  assign x_data = beat_data;
  assign issue = x_write && last;

  // JOBS
  // Unloads are queued at once. Bad commands and steps that cannot run are queued after their
  // payload, so a packet cut by a fab reset leaves no report. A good step reaches TAKE_PAYLOAD
  // only when the unit is not configured.
  logic discard_end;

  assign discard_end = (state == TAKE_PAYLOAD) && accept && last && (bad || opcode == OP_STEP);
  assign job_push = (start && opcode == OP_STATE_UNLOAD) || (turn && bad && length == 12'd0) || discard_end;
  assign job_field = fields[4:0];
  assign job_opcode = opcode;

  always_comb begin
    job_status = '0;
    if (bad) begin
      job_kind = KIND_ERROR;
      job_status[ST_BAD_COMMAND] = 1'b1;
      job_status[ST_ALARM] = 1'b1;
    end else if (opcode == OP_STEP) begin
      job_kind = KIND_RESULT;
      job_status[ST_NOT_CONFIGURED] = 1'b1;
      job_status[ST_ALARM] = alarm;
    end else begin
      job_kind = KIND_UNLOAD;
    end
  end

  // ALARM
  // A bad header sets the alarm from the cycle after the decoder takes it, also while it waits
  // for its turn. TAKE_STEP never holds a bad header.
  assign bad_command = bad && (state != TAKE_HEADER);

  // A step header taken while the unit is not configured sets it in the same states. A bad step
  // header sets it anyway, so the term leaves bad alone.
  assign unconfigured_step = (state != TAKE_HEADER) && (opcode == OP_STEP) && !configured;

endmodule
