// Two-entry skid buffer for one link direction.
module ufd_link_stage
  import ufd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                accept_enable,    // ready may rise only while high

  // UPSTREAM
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_last,
  input  logic [LINK_W-1:0]   in_data,

  // DOWNSTREAM
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_last,
  output logic [LINK_W-1:0]   out_data
);

  logic                accept;
  logic                out_free;
  logic                out_load;
  logic                skid_load;
  logic                skid_valid;
  logic                skid_valid_next;
  logic                skid_last;
  logic [LINK_W-1:0]   skid_data;
  logic                out_gated_clk;
  logic                skid_gated_clk;

  assign accept = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || accept);
  assign skid_load = !out_free && accept;

  // Ready is a flop of its own that mirrors an empty skid entry, so it is never high while the skid is full.
  always_comb begin
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !out_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= accept_enable && !skid_valid_next;
    end
  end

  // ENTRIES
  ufd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || rst),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (skid_valid) begin
      out_last <= skid_last;
      out_data <= skid_data;
    end else begin
      out_last <= in_last;
      out_data <= in_data;
    end
  end

  ufd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_last <= in_last;
    skid_data <= in_data;
  end

endmodule
