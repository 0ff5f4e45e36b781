// Union-find engine partition: record banks, list macros, growth and merge pipelines, link and ring units.
module ufd_engine
  import ufd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,

  // SYNDROME LINK
  input  logic                            syn_valid,
  output logic                            syn_ready,
  input  logic                            syn_last,
  input  logic [LINK_W-1:0]               syn_data,

  // GROWN-EDGE LINK
  output logic                            edge_valid,
  input  logic                            edge_ready,
  output logic                            edge_last,
  output logic [LINK_W-1:0]               edge_data,

  // REGISTER RING
  input  logic                            ring_in_valid,
  input  logic [RING_W-1:0]               ring_in_data,
  output logic                            ring_out_valid,
  output logic [RING_W-1:0]               ring_out_data,

  output logic                            busy,

  // SCAN
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENGINE_SCAN_CHAINS-1:0]   scan_in,      // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------------------------------------------------------
  // RESETS
  logic core_rst_n_q;
  logic ring_rst_n_q;
  logic rst;
  logic ring_rst;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  assign rst = !core_rst_n_q;
  assign ring_rst = !ring_rst_n_q;
  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------------------------------
  // CONTROL
  logic load_started;
  logic load_done;
  logic load_enable;
  logic [ROUND_W-1:0] load_rounds;
  logic [10:0] load_defects;
  logic header_error;
  logic clear_start;
  logic clear_done;
  logic pack_start;
  logic stream_done;
  logic window_start;
  logic list_read_start;
  logic list_flush;
  logic list_swap;
  logic active_any;
  logic grow_start;
  logic merge_start;
  logic grow_phase;
  logic pass_done;
  logic union_idle;
  logic window_empty;
  logic bulk_select;
  logic bulk_streamer;
  logic round_done;
  logic window_done;
  logic growth_cycle;

  ufd_engine_ctrl u_ctrl (
    .clk              (core_clk),
    .rst              (rst),
    .syn_accept       (syn_valid & syn_ready),
    .load_started     (load_started),
    .load_done        (load_done),
    .load_enable      (load_enable),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .pack_start       (pack_start),
    .stream_done      (stream_done),
    .window_start     (window_start),
    .list_read_start  (list_read_start),
    .list_flush       (list_flush),
    .list_swap        (list_swap),
    .active_any       (active_any),
    .grow_start       (grow_start),
    .merge_start      (merge_start),
    .grow_phase       (grow_phase),
    .pass_done        (pass_done),
    .union_idle       (union_idle),
    .window_empty     (window_empty),
    .bulk_select      (bulk_select),
    .bulk_streamer    (bulk_streamer),
    .busy             (busy),
    .round_done       (round_done),
    .window_done      (window_done),
    .growth_cycle     (growth_cycle)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // LOADER AND STREAMER
  logic [BANKS-1:0] loader_wr_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] loader_wr_addr;
  logic [BANKS-1:0][RECORD_W-1:0] loader_wr_data;
  logic [BANKS-1:0][RECORD_W-1:0] loader_wr_mask;
  logic load_push_valid;
  logic [HANDLE_W-1:0] load_push_handle;
  logic load_push_ready;

  ufd_loader u_loader (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .syn_valid         (syn_valid),
    .syn_ready         (syn_ready),
    .syn_last          (syn_last),
    .syn_data          (syn_data),
    .load_enable       (load_enable),
    .load_started      (load_started),
    .load_done         (load_done),
    .load_rounds       (load_rounds),
    .load_defects      (load_defects),
    .header_error      (header_error),
    .wr_en             (loader_wr_en),
    .wr_addr           (loader_wr_addr),
    .wr_data           (loader_wr_data),
    .wr_mask           (loader_wr_mask),
    .load_push_valid   (load_push_valid),
    .load_push_handle  (load_push_handle),
    .load_push_ready   (load_push_ready)
  );

  logic [BANKS-1:0] streamer_rd_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] streamer_rd_addr;
  logic [BANKS-1:0] streamer_wr_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] streamer_wr_addr;
  logic [BANKS-1:0][RECORD_W-1:0] streamer_wr_data;
  logic [BANKS-1:0][RECORD_W-1:0] streamer_wr_mask;
  logic [BANKS-1:0][RECORD_W-1:0] bank_rd_data;
  logic [1:0] streamer_list_en;
  logic [1:0] streamer_list_we;
  logic [1:0][LIST_ADDR_W-1:0] streamer_list_addr;
  logic [1:0][LIST_W-1:0] streamer_list_wdata;
  logic [1:0][LIST_W-1:0] list_rdata;

  ufd_streamer u_streamer (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_last     (edge_last),
    .edge_data     (edge_data),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .pack_start    (pack_start),
    .rounds        (load_rounds),
    .stream_done   (stream_done),
    .rd_en         (streamer_rd_en),
    .rd_addr       (streamer_rd_addr),
    .wr_en         (streamer_wr_en),
    .wr_addr       (streamer_wr_addr),
    .wr_data       (streamer_wr_data),
    .wr_mask       (streamer_wr_mask),
    .bank_rd_data  (bank_rd_data),
    .list_en       (streamer_list_en),
    .list_we       (streamer_list_we),
    .list_addr     (streamer_list_addr),
    .list_wdata    (streamer_list_wdata),
    .list_rdata    (list_rdata)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // RECORD BANKS AND CROSSBAR
  localparam int REQUESTERS = 6;          // self, m0, m1, m2, find or union x, union y

  logic [BANKS-1:0] bulk_rd_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bulk_rd_addr;
  logic [BANKS-1:0] bulk_wr_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bulk_wr_addr;
  logic [BANKS-1:0][RECORD_W-1:0] bulk_wr_data;
  logic [BANKS-1:0][RECORD_W-1:0] bulk_wr_mask;
  logic [REQUESTERS-1:0] req_valid;
  logic find_lead;
  logic [REQUESTERS-1:0][HANDLE_W-1:0] req_handle;
  logic [REQUESTERS-1:0] req_grant;
  logic [REQUESTERS-1:0][RECORD_W-1:0] req_raw_data;
  logic [REQUESTERS-1:0][RECORD_W-1:0] req_rd_data;
  logic [BANKS-1:0] drain_wr_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_wr_addr;
  logic [BANKS-1:0][RECORD_W-1:0] drain_wr_data;
  logic [BANKS-1:0][RECORD_W-1:0] drain_wr_mask;
  logic [BANKS-1:0] bank_rd_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_rd_addr;
  logic [BANKS-1:0] bank_wr_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_wr_addr;
  logic [BANKS-1:0][RECORD_W-1:0] bank_wr_data;
  logic [BANKS-1:0][RECORD_W-1:0] bank_wr_mask;

  assign bulk_rd_en = bulk_streamer ? streamer_rd_en : '0;
  assign bulk_rd_addr = streamer_rd_addr;
  assign bulk_wr_en = bulk_streamer ? streamer_wr_en : loader_wr_en;
  assign bulk_wr_addr = bulk_streamer ? streamer_wr_addr : loader_wr_addr;
  assign bulk_wr_data = bulk_streamer ? streamer_wr_data : loader_wr_data;
  assign bulk_wr_mask = bulk_streamer ? streamer_wr_mask : loader_wr_mask;

  ufd_crossbar #(.PORTS(REQUESTERS), .LEAD(4)) u_crossbar (
    .clk            (core_clk),
    .lead           (grow_phase & find_lead),
    .bulk_select    (bulk_select),
    .bulk_rd_en     (bulk_rd_en),
    .bulk_rd_addr   (bulk_rd_addr),
    .bulk_wr_en     (bulk_wr_en),
    .bulk_wr_addr   (bulk_wr_addr),
    .bulk_wr_data   (bulk_wr_data),
    .bulk_wr_mask   (bulk_wr_mask),
    .req_valid      (req_valid),
    .req_handle     (req_handle),
    .req_grant      (req_grant),
    .req_rd_data    (req_raw_data),
    .drain_wr_en    (drain_wr_en),
    .drain_wr_addr  (drain_wr_addr),
    .drain_wr_data  (drain_wr_data),
    .drain_wr_mask  (drain_wr_mask),
    .bank_rd_data   (bank_rd_data),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_mask   (bank_wr_mask)
  );

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    ufd_bank_ram u_bank (
      .clk      (core_clk),
      .rd_en    (bank_rd_en[i]),
      .rd_addr  (bank_rd_addr[i]),
      .rd_data  (bank_rd_data[i]),
      .wr_en    (bank_wr_en[i]),
      .wr_addr  (bank_wr_addr[i]),
      .wr_data  (bank_wr_data[i]),
      .wr_mask  (bank_wr_mask[i])
    );
  end

  // ---------------------------------------------------------------------------------------------------------------
  // FORWARDING WINDOW AND ROOT FIND
  logic [3:0] g_fwd_valid;
  logic [3:0] g_wr_valid;
  logic [3:0][HANDLE_W-1:0] g_wr_handle;
  logic [3:0][RECORD_W-1:0] g_wr_data;
  logic [2:0] g_need;
  logic [1:0][HANDLE_W-1:0] root_handle;
  logic [1:0] union_want;
  logic union_p_valid;
  logic union_p_select;
  logic [HANDLE_W-1:0] union_p_parent;
  logic union_s_valid;
  logic union_s_select;
  logic [22:10] union_s_fields;
  logic [2:0] room;
  logic vertex_valid;
  logic [HANDLE_W-1:0] vertex_handle;
  logic [1:0] found_count;
  logic [2:0] found_active;
  logic find_rd_valid;
  logic [HANDLE_W-1:0] find_rd_handle;
  logic [HANDLE_W-1:0] cache_key;
  logic cache_hit;
  logic [HANDLE_W-1:0] cache_root;
  logic cache_active;
  logic cache_fill;
  logic [HANDLE_W-1:0] cache_fill_root;
  logic [HANDLE_W-1:0] cache_fill_parent;
  logic cache_fill_active;

  ufd_find #(.REQUESTERS(REQUESTERS)) u_find (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .grow_phase         (grow_phase),
    .req_valid          (req_valid),
    .req_handle         (req_handle),
    .req_raw_data       (req_raw_data),
    .req_rd_data        (req_rd_data),
    .drain_wr_en        (drain_wr_en),
    .drain_wr_addr      (drain_wr_addr),
    .drain_wr_data      (drain_wr_data),
    .drain_wr_mask      (drain_wr_mask),
    .g_fwd_valid        (g_fwd_valid),
    .g_wr_valid         (g_wr_valid),
    .g_wr_handle        (g_wr_handle),
    .g_wr_data          (g_wr_data),
    .g_need             (g_need),
    .union_handle       (root_handle),
    .union_want         (union_want),
    .union_p_valid      (union_p_valid),
    .union_p_select     (union_p_select),
    .union_p_parent     (union_p_parent),
    .union_s_valid      (union_s_valid),
    .union_s_select     (union_s_select),
    .union_s_fields     (union_s_fields),
    .room               (room),
    .window_empty       (window_empty),
    .vertex_valid       (vertex_valid),
    .vertex_handle      (vertex_handle),
    .found_count        (found_count),
    .found_active       (found_active),
    .find_rd_valid      (find_rd_valid),
    .find_rd_handle     (find_rd_handle),
    .find_rd_grant      (req_grant[4]),
    .find_rd_data       (req_rd_data[4]),
    .cache_key          (cache_key),
    .cache_hit          (cache_hit),
    .cache_root         (cache_root),
    .cache_active       (cache_active),
    .cache_fill         (cache_fill),
    .cache_fill_root    (cache_fill_root),
    .cache_fill_parent  (cache_fill_parent),
    .cache_fill_active  (cache_fill_active)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // GROWTH AND MERGE WALK
  logic scan_round;
  logic list_valid;
  logic [HANDLE_W-1:0] list_handle;
  logic list_end;
  logic list_ready;
  logic [1:0] push_count;
  logic [2:0][HANDLE_W-1:0] push_handle;
  logic [3:0] growth_rd_valid;
  logic [3:0][HANDLE_W-1:0] growth_rd_handle;
  logic [1:0] union_need;
  logic request_push;
  logic [5:0] request_valid;
  logic [HANDLE_W-1:0] request_x;
  logic [5:0][HANDLE_W-1:0] request_y;
  logic [5:0] request_boundary;
  logic request_room;
  logic expansion;

  ufd_growth u_growth (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .grow_start         (grow_start),
    .merge_start        (merge_start),
    .scan_round         (scan_round),
    .rounds             (load_rounds),
    .pass_done          (pass_done),
    .expansion          (expansion),
    .list_valid         (list_valid),
    .list_handle        (list_handle),
    .list_end           (list_end),
    .list_ready         (list_ready),
    .push_count         (push_count),
    .push_handle        (push_handle),
    .vertex_valid       (vertex_valid),
    .vertex_handle      (vertex_handle),
    .found_count        (found_count),
    .found_active       (found_active),
    .find_lead          (find_lead),
    .cache_key          (cache_key),
    .cache_hit          (cache_hit),
    .cache_root         (cache_root),
    .cache_active       (cache_active),
    .cache_fill         (cache_fill),
    .cache_fill_root    (cache_fill_root),
    .cache_fill_parent  (cache_fill_parent),
    .cache_fill_active  (cache_fill_active),
    .rd_valid           (growth_rd_valid),
    .rd_handle          (growth_rd_handle),
    .rd_grant           (req_grant[3:0]),
    .rd_data            (req_rd_data[3:0]),
    .g_fwd_valid        (g_fwd_valid),
    .g_wr_valid         (g_wr_valid),
    .g_wr_handle        (g_wr_handle),
    .g_wr_data          (g_wr_data),
    .g_need             (g_need),
    .room               (room),
    .union_need         (union_need),
    .request_push       (request_push),
    .request_valid      (request_valid),
    .request_x          (request_x),
    .request_y          (request_y),
    .request_boundary   (request_boundary),
    .request_room       (request_room)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // UNION
  logic [1:0] union_rd_valid;
  logic [1:0][HANDLE_W-1:0] union_rd_handle;

  ufd_union u_union (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .merge_start       (merge_start),
    .load_done         (load_done),
    .load_defects      (load_defects),
    .active_any        (active_any),
    .request_push      (request_push),
    .request_valid     (request_valid),
    .request_x         (request_x),
    .request_y         (request_y),
    .request_boundary  (request_boundary),
    .request_room      (request_room),
    .idle              (union_idle),
    .rd_valid          (union_rd_valid),
    .rd_handle         (union_rd_handle),
    .rd_grant          (req_grant[5:4]),
    .rd_data           (req_rd_data[5:4]),
    .root_handle       (root_handle),
    .room              (room),
    .need              (union_need),
    .want              (union_want),
    .p_valid           (union_p_valid),
    .p_select          (union_p_select),
    .p_parent          (union_p_parent),
    .s_valid           (union_s_valid),
    .s_select          (union_s_select),
    .s_fields          (union_s_fields)
  );

  // Requesters in priority order
  assign req_valid = {union_rd_valid[1], grow_phase ? find_rd_valid : union_rd_valid[0], growth_rd_valid};
  assign req_handle = {union_rd_handle[1], grow_phase ? find_rd_handle : union_rd_handle[0], growth_rd_handle};

  // ---------------------------------------------------------------------------------------------------------------
  // BOUNDARY LISTS
  logic overflow;
  logic [1:0] queue_list_en;
  logic [1:0] queue_list_we;
  logic [1:0][LIST_ADDR_W-1:0] queue_list_addr;
  logic [1:0][LIST_W-1:0] queue_list_wdata;

  ufd_boundary_queue u_queue (
    .clk               (core_clk),
    .rst               (rst),
    .window_start      (window_start),
    .read_start        (list_read_start),
    .flush             (list_flush),
    .swap              (list_swap),
    .scan_round        (scan_round),
    .overflow          (overflow),
    .load_push_valid   (load_push_valid),
    .load_push_handle  (load_push_handle),
    .load_push_ready   (load_push_ready),
    .push_count        (push_count),
    .push_handle       (push_handle),
    .list_valid        (list_valid),
    .list_handle       (list_handle),
    .list_end          (list_end),
    .list_ready        (list_ready),
    .list_en           (queue_list_en),
    .list_we           (queue_list_we),
    .list_addr         (queue_list_addr),
    .list_wdata        (queue_list_wdata),
    .list_rdata        (list_rdata)
  );

  for (genvar j = 0; j < 2; j++) begin : g_list
    ufd_list_ram u_list (
      .clk    (core_clk),
      .en     (bulk_streamer ? streamer_list_en[j] : queue_list_en[j]),
      .we     (bulk_streamer ? streamer_list_we[j] : queue_list_we[j]),
      .addr   (bulk_streamer ? streamer_list_addr[j] : queue_list_addr[j]),
      .wdata  (bulk_streamer ? streamer_list_wdata[j] : queue_list_wdata[j]),
      .rdata  (list_rdata[j])
    );
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RING SLICE
  ufd_ring_slice u_ring_slice (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .core_clk        (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .busy            (busy),
    .header_error    (header_error),
    .overflow        (overflow),
    .window_done     (window_done),
    .round_done      (round_done),
    .expansion       (expansion),
    .growth_cycle    (growth_cycle)
  );

endmodule
