// Eight union-find engines with syndrome dispatch, in-order map collection and the register ring.
module warta_ufd
  import ufd_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // SYNDROME LINK
  input  logic                          syn_valid,
  output logic                          syn_ready,
  input  logic                          syn_last,
  input  logic [LINK_W-1:0]             syn_data,

  // GROWN-EDGE LINK
  output logic                          edge_valid,
  input  logic                          edge_ready,
  output logic                          edge_last,
  output logic [LINK_W-1:0]             edge_data,

  // REGISTER RING
  input  logic                          ring_in_valid,
  input  logic [RING_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_W-1:0]             ring_out_data,

  // SCAN
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,          // top chains 160 to 179 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  localparam int ENGINE_CHAINS = ENGINES * ENGINE_SCAN_CHAINS;

  // Ring order of the engines, from node 1 to node 8.
  localparam int RING_ORDER [ENGINES] = '{0, 1, 2, 3, 7, 6, 5, 4};

  logic                                 core_rst;
  logic                                 ring_rst;
  logic                                 row0_rst_n;       // engines 0 to 3
  logic                                 row1_rst_n;       // engines 4 to 7

  logic                                 port_syn_valid;
  logic                                 port_syn_ready;
  logic                                 port_syn_last;
  logic [LINK_W-1:0]                    port_syn_data;
  logic                                 collect_valid;
  logic                                 collect_ready;
  logic                                 collect_last;
  logic [LINK_W-1:0]                    collect_data;

  logic [ENGINES-1:0]                   dispatch_valid;
  logic [ENGINES-1:0]                   dispatch_ready;
  logic [ENGINES-1:0]                   engine_syn_valid;
  logic [ENGINES-1:0]                   engine_syn_ready;
  logic [ENGINES-1:0]                   engine_syn_last;
  logic [ENGINES-1:0][LINK_W-1:0]       engine_syn_data;
  logic [ENGINES-1:0]                   engine_edge_valid;
  logic [ENGINES-1:0]                   engine_edge_ready;
  logic [ENGINES-1:0]                   engine_edge_last;
  logic [ENGINES-1:0][LINK_W-1:0]       engine_edge_data;
  logic [ENGINES-1:0]                   map_valid;
  logic [ENGINES-1:0]                   map_ready;
  logic [ENGINES-1:0]                   map_last;
  logic [ENGINES-1:0][LINK_W-1:0]       map_data;
  logic [ENGINES-1:0]                   busy;

  logic                                 syn_enable;
  logic [ENGINES-1:0]                   holding;
  logic [ENGINES-1:0]                   dispatch_mask;
  logic                                 order_push;
  logic [2:0]                           order_push_engine;
  logic                                 order_pop;
  logic [2:0]                           order_pop_engine;
  logic [15:0]                          windows_in_gray;
  logic [15:0]                          windows_out_gray;

  logic [ENGINES:0]                     ring_valid;       // hop n leaves node n
  logic [ENGINES:0][RING_W-1:0]         ring_data;
  logic                                 chain_out_valid;
  logic [RING_W-1:0]                    chain_out_data;
  logic [ENGINES-1:0]                   engine_ring_in_valid;
  logic [ENGINES-1:0][RING_W-1:0]       engine_ring_in_data;
  logic [ENGINES-1:0]                   engine_ring_out_valid;
  logic [ENGINES-1:0][RING_W-1:0]       engine_ring_out_data;

  // RESETS
  ufd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  ufd_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  // One reset register per engine row, kept so that synthesis does not merge the two.
  (* keep *)
  always_ff @(posedge core_clk) begin
    row0_rst_n <= !core_rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    row1_rst_n <= !core_rst;
  end

  // SYNDROME PORT
  ufd_link_stage u_syn_port (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .accept_enable (syn_enable),
    .in_valid      (syn_valid),
    .in_ready      (syn_ready),
    .in_last       (syn_last),
    .in_data       (syn_data),
    .out_valid     (port_syn_valid),
    .out_ready     (port_syn_ready),
    .out_last      (port_syn_last),
    .out_data      (port_syn_data)
  );

  ufd_dispatch u_dispatch (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .mask_ring       (dispatch_mask),
    .busy            (busy),
    .holding         (holding),
    .port_accept     (syn_valid && syn_ready),
    .port_last       (syn_last),
    .port_enable     (syn_enable),
    .in_valid        (port_syn_valid),
    .in_ready        (port_syn_ready),
    .in_last         (port_syn_last),
    .engine_valid    (dispatch_valid),
    .engine_ready    (dispatch_ready),
    .push_valid      (order_push),
    .push_engine     (order_push_engine),
    .pop_valid       (order_pop),
    .pop_engine      (order_pop_engine),
    .windows_in_gray (windows_in_gray)
  );

  // ENGINE LINKS
  for (genvar e = 0; e < ENGINES; e++) begin : g_link
    ufd_link_stage u_syn_link (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .accept_enable (1'b1),
      .in_valid      (dispatch_valid[e]),
      .in_ready      (dispatch_ready[e]),
      .in_last       (port_syn_last),
      .in_data       (port_syn_data),
      .out_valid     (engine_syn_valid[e]),
      .out_ready     (engine_syn_ready[e]),
      .out_last      (engine_syn_last[e]),
      .out_data      (engine_syn_data[e])
    );

    ufd_link_stage u_edge_link (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .accept_enable (1'b1),
      .in_valid      (engine_edge_valid[e]),
      .in_ready      (engine_edge_ready[e]),
      .in_last       (engine_edge_last[e]),
      .in_data       (engine_edge_data[e]),
      .out_valid     (map_valid[e]),
      .out_ready     (map_ready[e]),
      .out_last      (map_last[e]),
      .out_data      (map_data[e])
    );
  end

  // GROWN-EDGE PORT
  ufd_collect u_collect (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .push_valid       (order_push),
    .push_engine      (order_push_engine),
    .pop_valid        (order_pop),
    .pop_engine       (order_pop_engine),
    .engine_valid     (map_valid),
    .engine_ready     (map_ready),
    .engine_last      (map_last),
    .engine_data      (map_data),
    .out_valid        (collect_valid),
    .out_ready        (collect_ready),
    .out_last         (collect_last),
    .out_data         (collect_data),
    .map_sent         (edge_valid && edge_ready && edge_last),
    .windows_out_gray (windows_out_gray)
  );

  ufd_link_stage u_edge_port (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .accept_enable (1'b1),
    .in_valid      (collect_valid),
    .in_ready      (collect_ready),
    .in_last       (collect_last),
    .in_data       (collect_data),
    .out_valid     (edge_valid),
    .out_ready     (edge_ready),
    .out_last      (edge_last),
    .out_data      (edge_data)
  );

  // REGISTER RING
  ufd_ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_in_valid   (ring_valid[ENGINES]),
    .chain_in_data    (ring_data[ENGINES]),
    .core_rst         (core_rst),
    .holding          (holding),
    .windows_in_gray  (windows_in_gray),
    .windows_out_gray (windows_out_gray),
    .dispatch_mask    (dispatch_mask)
  );

  assign ring_valid[0] = chain_out_valid;
  assign ring_data[0] = chain_out_data;

  for (genvar n = 0; n < ENGINES; n++) begin : g_ring
    assign engine_ring_in_valid[RING_ORDER[n]] = ring_valid[n];
    assign engine_ring_in_data[RING_ORDER[n]] = ring_data[n];
    assign ring_valid[n+1] = engine_ring_out_valid[RING_ORDER[n]];
    assign ring_data[n+1] = engine_ring_out_data[RING_ORDER[n]];
  end

  // TOP SCAN CHAINS
  assign scan_out[TOP_SCAN_CHAINS-1:ENGINE_CHAINS] = '0;

  // ENGINES
  ufd_engine u_engine0 (
    .core_clk       (core_clk),
    .core_rst_n     (row0_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[0]),
    .syn_ready      (engine_syn_ready[0]),
    .syn_last       (engine_syn_last[0]),
    .syn_data       (engine_syn_data[0]),
    .edge_valid     (engine_edge_valid[0]),
    .edge_ready     (engine_edge_ready[0]),
    .edge_last      (engine_edge_last[0]),
    .edge_data      (engine_edge_data[0]),
    .ring_in_valid  (engine_ring_in_valid[0]),
    .ring_in_data   (engine_ring_in_data[0]),
    .ring_out_valid (engine_ring_out_valid[0]),
    .ring_out_data  (engine_ring_out_data[0]),
    .busy           (busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:0]),
    .scan_out       (scan_out[19:0])
  );

  ufd_engine u_engine1 (
    .core_clk       (core_clk),
    .core_rst_n     (row0_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[1]),
    .syn_ready      (engine_syn_ready[1]),
    .syn_last       (engine_syn_last[1]),
    .syn_data       (engine_syn_data[1]),
    .edge_valid     (engine_edge_valid[1]),
    .edge_ready     (engine_edge_ready[1]),
    .edge_last      (engine_edge_last[1]),
    .edge_data      (engine_edge_data[1]),
    .ring_in_valid  (engine_ring_in_valid[1]),
    .ring_in_data   (engine_ring_in_data[1]),
    .ring_out_valid (engine_ring_out_valid[1]),
    .ring_out_data  (engine_ring_out_data[1]),
    .busy           (busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:20]),
    .scan_out       (scan_out[39:20])
  );

  ufd_engine u_engine2 (
    .core_clk       (core_clk),
    .core_rst_n     (row0_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[2]),
    .syn_ready      (engine_syn_ready[2]),
    .syn_last       (engine_syn_last[2]),
    .syn_data       (engine_syn_data[2]),
    .edge_valid     (engine_edge_valid[2]),
    .edge_ready     (engine_edge_ready[2]),
    .edge_last      (engine_edge_last[2]),
    .edge_data      (engine_edge_data[2]),
    .ring_in_valid  (engine_ring_in_valid[2]),
    .ring_in_data   (engine_ring_in_data[2]),
    .ring_out_valid (engine_ring_out_valid[2]),
    .ring_out_data  (engine_ring_out_data[2]),
    .busy           (busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:40]),
    .scan_out       (scan_out[59:40])
  );

  ufd_engine u_engine3 (
    .core_clk       (core_clk),
    .core_rst_n     (row0_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[3]),
    .syn_ready      (engine_syn_ready[3]),
    .syn_last       (engine_syn_last[3]),
    .syn_data       (engine_syn_data[3]),
    .edge_valid     (engine_edge_valid[3]),
    .edge_ready     (engine_edge_ready[3]),
    .edge_last      (engine_edge_last[3]),
    .edge_data      (engine_edge_data[3]),
    .ring_in_valid  (engine_ring_in_valid[3]),
    .ring_in_data   (engine_ring_in_data[3]),
    .ring_out_valid (engine_ring_out_valid[3]),
    .ring_out_data  (engine_ring_out_data[3]),
    .busy           (busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:60]),
    .scan_out       (scan_out[79:60])
  );

  ufd_engine u_engine4 (
    .core_clk       (core_clk),
    .core_rst_n     (row1_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[4]),
    .syn_ready      (engine_syn_ready[4]),
    .syn_last       (engine_syn_last[4]),
    .syn_data       (engine_syn_data[4]),
    .edge_valid     (engine_edge_valid[4]),
    .edge_ready     (engine_edge_ready[4]),
    .edge_last      (engine_edge_last[4]),
    .edge_data      (engine_edge_data[4]),
    .ring_in_valid  (engine_ring_in_valid[4]),
    .ring_in_data   (engine_ring_in_data[4]),
    .ring_out_valid (engine_ring_out_valid[4]),
    .ring_out_data  (engine_ring_out_data[4]),
    .busy           (busy[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[99:80]),
    .scan_out       (scan_out[99:80])
  );

  ufd_engine u_engine5 (
    .core_clk       (core_clk),
    .core_rst_n     (row1_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[5]),
    .syn_ready      (engine_syn_ready[5]),
    .syn_last       (engine_syn_last[5]),
    .syn_data       (engine_syn_data[5]),
    .edge_valid     (engine_edge_valid[5]),
    .edge_ready     (engine_edge_ready[5]),
    .edge_last      (engine_edge_last[5]),
    .edge_data      (engine_edge_data[5]),
    .ring_in_valid  (engine_ring_in_valid[5]),
    .ring_in_data   (engine_ring_in_data[5]),
    .ring_out_valid (engine_ring_out_valid[5]),
    .ring_out_data  (engine_ring_out_data[5]),
    .busy           (busy[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[119:100]),
    .scan_out       (scan_out[119:100])
  );

  ufd_engine u_engine6 (
    .core_clk       (core_clk),
    .core_rst_n     (row1_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[6]),
    .syn_ready      (engine_syn_ready[6]),
    .syn_last       (engine_syn_last[6]),
    .syn_data       (engine_syn_data[6]),
    .edge_valid     (engine_edge_valid[6]),
    .edge_ready     (engine_edge_ready[6]),
    .edge_last      (engine_edge_last[6]),
    .edge_data      (engine_edge_data[6]),
    .ring_in_valid  (engine_ring_in_valid[6]),
    .ring_in_data   (engine_ring_in_data[6]),
    .ring_out_valid (engine_ring_out_valid[6]),
    .ring_out_data  (engine_ring_out_data[6]),
    .busy           (busy[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[139:120]),
    .scan_out       (scan_out[139:120])
  );

  ufd_engine u_engine7 (
    .core_clk       (core_clk),
    .core_rst_n     (row1_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (!ring_rst),
    .syn_valid      (engine_syn_valid[7]),
    .syn_ready      (engine_syn_ready[7]),
    .syn_last       (engine_syn_last[7]),
    .syn_data       (engine_syn_data[7]),
    .edge_valid     (engine_edge_valid[7]),
    .edge_ready     (engine_edge_ready[7]),
    .edge_last      (engine_edge_last[7]),
    .edge_data      (engine_edge_data[7]),
    .ring_in_valid  (engine_ring_in_valid[7]),
    .ring_in_data   (engine_ring_in_data[7]),
    .ring_out_valid (engine_ring_out_valid[7]),
    .ring_out_data  (engine_ring_out_data[7]),
    .busy           (busy[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[159:140]),
    .scan_out       (scan_out[159:140])
  );

endmodule
