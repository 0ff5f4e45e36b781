// Phase sequencer of one engine: clear, idle, load, growth and merge rounds, pack and stream.
module ufd_engine_ctrl
  import ufd_pkg::*;
(
  input  logic  clk,
  input  logic  rst,

  // LOADER
  input  logic  syn_accept,
  input  logic  load_started,
  input  logic  load_done,
  output logic  load_enable,

  // STREAMER
  output logic  clear_start,
  input  logic  clear_done,
  output logic  pack_start,
  input  logic  stream_done,

  // BOUNDARY LISTS
  output logic  window_start,
  output logic  list_read_start,
  output logic  list_flush,
  output logic  list_swap,

  // ROUNDS
  input  logic  active_any,
  output logic  grow_start,
  output logic  merge_start,
  output logic  grow_phase,
  input  logic  pass_done,
  input  logic  union_idle,
  input  logic  window_empty,

  // PHASE SELECTS
  output logic  bulk_select,
  output logic  bulk_streamer,            // bulk ports and list macros belong to the streamer
  output logic  busy,

  // RING SLICE
  output logic  round_done,
  output logic  window_done,
  output logic  growth_cycle
);

  typedef enum logic [3:0] {
    CLEAR,
    CLEAR_WAIT,
    IDLE,
    LOAD,
    LOAD_FLUSH,
    LOAD_SWAP,
    ROUND,
    GROW,
    MERGE,
    DRAIN,
    PACK
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic walk_finished;

  always_comb begin
    phase_next = phase;
    case (phase)
      CLEAR:      phase_next = CLEAR_WAIT;
      CLEAR_WAIT: if (clear_done) phase_next = IDLE;
      IDLE:       if (load_started) phase_next = LOAD;
      LOAD:       if (load_done) phase_next = LOAD_FLUSH;
      LOAD_FLUSH: phase_next = LOAD_SWAP;
      LOAD_SWAP:  phase_next = ROUND;
      ROUND:      phase_next = active_any ? GROW : DRAIN;
      GROW:       if (pass_done) phase_next = MERGE;
      MERGE:      if (walk_finished && union_idle) phase_next = ROUND;
      DRAIN:      if (window_empty) phase_next = PACK;
      PACK:       if (stream_done) phase_next = IDLE;
      default:    phase_next = CLEAR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= CLEAR;
      busy <= 1'b1;
    end else begin
      phase <= phase_next;
      busy <= (phase_next != IDLE) | syn_accept;
    end
  end

  // The walk ends before its last unions commit.
  always_ff @(posedge clk) begin
    if (rst || merge_start) begin
      walk_finished <= 1'b0;
    end else if (phase == MERGE && pass_done) begin
      walk_finished <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // PULSES
  assign clear_start = phase == CLEAR;
  assign window_start = (phase == CLEAR_WAIT && clear_done) || (phase == PACK && stream_done);
  assign list_flush = phase == LOAD_FLUSH || (phase == GROW && pass_done);
  assign list_swap = phase == LOAD_SWAP || (phase == MERGE && phase_next == ROUND);
  assign grow_start = phase == ROUND && active_any;
  assign merge_start = phase == GROW && pass_done;
  assign list_read_start = grow_start | merge_start;
  assign pack_start = phase == DRAIN && window_empty;
  assign round_done = phase == MERGE && phase_next == ROUND;
  assign window_done = phase == PACK && stream_done;

  // ---------------------------------------------------------------------------------------------------------------
  // LEVELS
  assign load_enable = phase == IDLE || phase == LOAD;
  assign grow_phase = phase == GROW;
  assign growth_cycle = phase == GROW;
  assign bulk_select = !(phase == ROUND || phase == GROW || phase == MERGE || phase == DRAIN);
  assign bulk_streamer = phase == CLEAR || phase == CLEAR_WAIT || phase == PACK;

endmodule
