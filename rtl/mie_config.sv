// Initialization and the config decoder, which runs one config request on a quiet engine.
module mie_config (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [3:0]   slice_idle,
  input  logic         node_idle,
  input  logic         distributor_empty,
  input  logic         bus_idle,
  input  logic         merge_empty,
  input  logic         response_idle,
  input  logic         queue_idle,
  output logic         accepting,           // initialization has ended

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [1:0]   beat_opcode,
  input  logic [7:0]   beat_tag,
  input  logic [3:0]   beat_register,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         busy,

  output logic         message_valid,
  output logic [3:0]   message_register,
  input  logic         message_beat,
  output logic [255:0] message_data,
  input  logic         message_sent,

  output logic [6:0]   tree_base,
  output logic         invalidate,
  output logic         roots_lo,
  output logic         roots_hi,
  output logic [511:0] roots,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [7:0]   done_tag,
  output logic [1:0]   done_status
);

  localparam logic [1:0] OPCODE_CONFIG = 2'd2;
  localparam logic [3:0] REGISTER_KEY = 4'd0;
  localparam logic [3:0] REGISTER_RANGE = 4'd1;
  localparam logic [3:0] REGISTER_ROOTS_LO = 4'd2;
  localparam logic [3:0] REGISTER_ROOTS_HI = 4'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    COLLECT,
    DRAIN,
    SEND,
    SETTLE,
    ANSWER
  } state_t;

  state_t state_q;

  // QUIET ENGINE
  // Idle flags come from registers a few cycles behind their units. Quiet must hold for seven
  // cycles in a row before it is trusted. Every flag passes one more register here, all alike, because
  // the slices' flags arrive late from across the die.
  logic [9:0] idle_q;
  logic       quiet;
  logic [2:0] quiet_count_q;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!reset_n)
      idle_q <= '0;
    else
      idle_q <= {slice_idle, node_idle, distributor_empty, bus_idle, merge_empty, response_idle, queue_idle};
  end

  assign quiet = &idle_q;
  assign settled = quiet && quiet_count_q == 3'd7;

  always_ff @(posedge clk) begin
    if (!reset_n || !quiet)
      quiet_count_q <= '0;
    else if (quiet_count_q != 3'd7)
      quiet_count_q <= quiet_count_q + 3'd1;
  end

  // REQUEST
  logic [1:0]   opcode_q;
  logic [3:0]   register_q;
  logic [511:0] line_q;
  logic         known;
  logic         broadcast;

  assign known = opcode_q == OPCODE_CONFIG && register_q[3:2] == 2'b00;
  assign broadcast = known && (register_q == REGISTER_KEY || register_q == REGISTER_RANGE);

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      opcode_q <= beat_opcode;
      done_tag <= beat_tag;
      register_q <= beat_register;
      line_q[255:0] <= beat_data;
    end
    if (beat_valid && !beat_first)
      line_q[511:256] <= beat_data;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= INIT;
      tree_base <= '0;
      invalidate <= 1'b0;
      roots_lo <= 1'b0;
      roots_hi <= 1'b0;
      done_status <= STATUS_OK;
    end else begin
      invalidate <= 1'b0;
      roots_lo <= 1'b0;
      roots_hi <= 1'b0;
      case (state_q)
        INIT: begin
          if (settled)
            state_q <= IDLE;
        end
        IDLE: begin
          if (beat_valid && beat_last)
            state_q <= DRAIN;
          else if (beat_valid)
            state_q <= COLLECT;
        end
        COLLECT: begin
          if (beat_valid && beat_last)
            state_q <= DRAIN;
        end
        DRAIN: begin
          if (settled) begin
            done_status <= known ? STATUS_OK : STATUS_ERROR;
            roots_lo <= known && register_q == REGISTER_ROOTS_LO;
            roots_hi <= known && register_q == REGISTER_ROOTS_HI;
            if (broadcast)
              state_q <= SEND;
            else
              state_q <= ANSWER;
          end
        end
        SEND: begin
          if (message_sent) begin
            invalidate <= 1'b1;
            if (register_q == REGISTER_RANGE)
              tree_base <= line_q[102:96];
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled)
            state_q <= ANSWER;
        end
        ANSWER: begin
          if (done_ready)
            state_q <= IDLE;
        end
        default: state_q <= INIT;
      endcase
    end
  end

  assign accepting = state_q != INIT;
  assign busy = state_q != IDLE;
  assign message_valid = state_q == SEND;
  assign message_register = register_q;
  assign message_data = message_beat ? line_q[511:256] : line_q[255:0];
  assign roots = line_q;
  assign done_valid = state_q == ANSWER;

endmodule
