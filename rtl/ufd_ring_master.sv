// Register ring entry and exit with the top's register node.
module ufd_ring_master
  import ufd_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  scan_en,

  // EXTERNAL RING
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // ENGINE CHAIN
  output logic                  chain_out_valid,
  output logic [RING_W-1:0]     chain_out_data,
  input  logic                  chain_in_valid,
  input  logic [RING_W-1:0]     chain_in_data,

  // CORE DOMAIN STATE
  input  logic                  core_rst,
  input  logic [ENGINES-1:0]    holding,
  input  logic [15:0]           windows_in_gray,
  input  logic [15:0]           windows_out_gray,

  // CONFIGURATION
  output logic [ENGINES-1:0]    dispatch_mask
);

  localparam logic [15:0] TOP_ID = 16'h5755;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    for (int span = 1; span < 16; span = span * 2) begin
      binary = binary ^ (binary >> span);
    end
    return binary;
  endfunction

  logic                  entry_valid;
  logic [RING_W-1:0]     entry_data;
  logic [ENGINES:0]      status_ring;
  logic [1:0][15:0]      windows_gray_ring;
  logic                  access_valid;
  logic                  access_write;
  logic [3:0]            access_register;
  logic [15:0]           access_data;
  logic [15:0]           read_data;
  logic                  writable;
  logic [15:0]           scratch;
  logic                  scratch_gated_clk;

  // ENTRY AND EXIT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      entry_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      entry_valid <= ring_in_valid;
      ring_out_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    entry_data <= ring_in_data;
    ring_out_data <= chain_in_data;
  end

  // CROSSINGS INTO THE RING DOMAIN
  // These flops only copy core-domain state, so the ring reset leaves them running: a read served on the first
  // ring cycle after a ring reset alone shows the kept status and counts.
  ufd_sync #(.WIDTH(ENGINES + 1)) u_status_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({core_rst, holding}),
    .q   (status_ring)
  );

  ufd_sync #(.WIDTH(32)) u_count_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({windows_out_gray, windows_in_gray}),
    .q   (windows_gray_ring)
  );

  // NODE 0
  ufd_ring_node u_node (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .in_valid        (entry_valid),
    .in_data         (entry_data),
    .out_valid       (chain_out_valid),
    .out_data        (chain_out_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_register (access_register),
    .access_data     (access_data),
    .read_data       (read_data),
    .writable        (writable)
  );

  // REGISTERS
  always_comb begin
    read_data = '0;
    writable = 1'b0;
    case (access_register)
      4'd0: read_data = TOP_ID;
      4'd1: begin
        read_data = {8'd0, dispatch_mask};
        writable = 1'b1;
      end
      4'd2: read_data = {7'd0, status_ring};
      // A core reset clears every Gray bit of a counter in one core cycle, so the crossing may show a mixture for
      // a ring cycle. The reset bit leaves the core domain one core cycle before the counters clear and stays set
      // through the reset, so a counter reads as zero while the ring side sees it.
      4'd3: read_data = status_ring[ENGINES] ? '0 : gray_to_binary(windows_gray_ring[0]);
      4'd4: read_data = status_ring[ENGINES] ? '0 : gray_to_binary(windows_gray_ring[1]);
      4'd5: begin
        read_data = scratch;
        writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dispatch_mask <= '1;
    end else if (access_valid && access_write && access_register == 4'd1) begin
      dispatch_mask <= access_data[ENGINES-1:0];
    end
  end

  ufd_clock_gate u_scratch_gate (
    .clk         (ring_clk),
    .enable      ((access_valid && access_write && access_register == 4'd5) || ring_rst),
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

endmodule
