// Engine ring node with the engine's status flags and counters.
module ufd_ring_slice
  import ufd_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,

  // RING
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  // ENGINE EVENTS
  input  logic                busy,
  input  logic                header_error,
  input  logic                overflow,
  input  logic                window_done,
  input  logic                round_done,
  input  logic                expansion,
  input  logic                growth_cycle
);

  localparam int COUNTERS = 4;            // WINDOWS, ROUNDS, EXPANSIONS, GROWTH_CYCLES
  localparam logic [15:0] ENGINE_ID = 16'h5545;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    for (int span = 1; span < 16; span = span * 2) begin
      binary = binary ^ (binary >> span);
    end
    return binary;
  endfunction

  function automatic logic [15:0] binary_to_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // CORE DOMAIN
  logic                           header_flag;
  logic                           overflow_flag;
  logic                           clear_toggle_core;
  logic                           clear_toggle_seen;
  logic                           flag_clear;
  logic [COUNTERS-1:0]            count_event;
  logic [COUNTERS-1:0][15:0]      count_gray;

  // RING DOMAIN
  logic                           clear_toggle;
  logic [3:0]                     status_ring;
  logic [COUNTERS-1:0][15:0]      count_gray_ring;
  logic                           core_in_reset;
  logic [15:0]                    scratch;
  logic                           scratch_gated_clk;
  logic                           access_valid;
  logic                           access_write;
  logic [3:0]                     access_register;
  logic [15:0]                    access_data;
  logic [15:0]                    read_data;
  logic                           writable;
  logic [15:0]                    counter_gray;

  // FLAG CLEAR INTO THE CORE DOMAIN
  ufd_sync #(.WIDTH(1)) u_clear_sync (
    .clk (core_clk),
    .rst (rst),
    .d   (clear_toggle),
    .q   (clear_toggle_core)
  );

  assign flag_clear = clear_toggle_core ^ clear_toggle_seen;

  // FLAGS
  // A new error in the cycle of a clear is kept.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      clear_toggle_seen <= 1'b0;
      header_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      clear_toggle_seen <= clear_toggle_core;
      header_flag <= (header_flag && !flag_clear) || header_error;
      overflow_flag <= (overflow_flag && !flag_clear) || overflow;
    end
  end

  // GRAY COUNTERS
  assign count_event = {growth_cycle, expansion, round_done, window_done};

  // Each counter keeps its binary value beside the Gray copy that crosses, so the increment stays short.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gated_clk;
    logic [15:0] count;
    logic [15:0] count_next;
    logic [15:0] gray;

    assign count_next = count + 16'd1;

    ufd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (count_event[i] || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        count <= '0;
        gray <= '0;
      end else begin
        count <= count_next;
        gray <= binary_to_gray(count_next);
      end
    end

    assign count_gray[i] = gray;
  end

  // CROSSINGS INTO THE RING DOMAIN
  // These flops only copy core-domain state, so the ring reset leaves them running: a read served on the first
  // ring cycle after a ring reset alone shows the kept flags and counts.
  ufd_sync #(.WIDTH(4)) u_status_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({rst, overflow_flag, header_flag, busy}),
    .q   (status_ring)
  );

  assign core_in_reset = status_ring[3];

  ufd_sync #(.WIDTH(COUNTERS * 16)) u_count_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (count_gray),
    .q   (count_gray_ring)
  );

  // RING NODE
  ufd_ring_node u_node (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_data       (read_data),
    .writable        (writable)
  );

  // REGISTERS
  // A core reset clears every Gray bit of a counter in one core cycle, so the crossing may show a mixture for a ring
  // cycle. The reset bit leaves the core domain one core cycle before the counters clear and stays set through the
  // reset, so a counter reads as zero while the ring side sees it.
  assign counter_gray = core_in_reset ? '0 : count_gray_ring[2'(access_register - 4'd2)];

  always_comb begin
    read_data = '0;
    writable = 1'b0;
    case (access_register)
      4'd0: read_data = ENGINE_ID;
      4'd1: read_data = {12'd0, status_ring};
      4'd2, 4'd3, 4'd4, 4'd5: read_data = gray_to_binary(counter_gray);
      4'd6: begin
        read_data = scratch;
        writable = 1'b1;
      end
      4'd7: writable = 1'b1;
      default: begin
      end
    endcase
  end

  ufd_clock_gate u_scratch_gate (
    .clk         (ring_clk),
    .enable      ((access_valid && access_write && access_register == 4'd6) || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (scratch_gated_clk)
  );

  always_ff @(posedge scratch_gated_clk) begin
    if (ring_rst) begin
      scratch <= '0;
    end else begin
      scratch <= access_data;
    end
  end

  // The clear toggle follows the core domain's reset, not the ring's, so that a ring reset alone does not look
  // like a clear to the core domain and leaves its flags set. It holds during a ring reset, in which an access is
  // lost without effect.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      clear_toggle <= 1'b0;
    end else if (!ring_rst && access_valid && access_write && access_register == 4'd7 && access_data[0]) begin
      clear_toggle <= !clear_toggle;
    end
  end

endmodule
