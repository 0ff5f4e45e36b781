// Expansion and merge-walk pipeline over the current boundary list or a scan of the window.
module ufd_growth
  import ufd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // CONTROL
  input  logic                             grow_start,
  input  logic                             merge_start,
  input  logic                             scan_round,
  input  logic [ROUND_W-1:0]               rounds,
  output logic                             pass_done,
  output logic                             expansion,

  // CURRENT LIST
  input  logic                             list_valid,
  input  logic [HANDLE_W-1:0]              list_handle,
  input  logic                             list_end,
  output logic                             list_ready,

  // NEXT LIST
  output logic [1:0]                       push_count,
  output logic [2:0][HANDLE_W-1:0]         push_handle,

  // ROOT FIND
  output logic                             vertex_valid,
  output logic [HANDLE_W-1:0]              vertex_handle,
  input  logic [1:0]                       found_count,
  input  logic [2:0]                       found_active,
  output logic                             find_lead,
  input  logic [HANDLE_W-1:0]              cache_key,
  output logic                             cache_hit,
  output logic [HANDLE_W-1:0]              cache_root,
  output logic                             cache_active,
  input  logic                             cache_fill,
  input  logic [HANDLE_W-1:0]              cache_fill_root,
  input  logic [HANDLE_W-1:0]              cache_fill_parent,
  input  logic                             cache_fill_active,

  // RECORD READS (self, m0, m1, m2)
  output logic [3:0]                       rd_valid,
  output logic [3:0][HANDLE_W-1:0]         rd_handle,
  input  logic [3:0]                       rd_grant,
  input  logic [3:0][RECORD_W-1:0]         rd_data,

  // WINDOW
  output logic [3:0]                       g_fwd_valid,
  output logic [3:0]                       g_wr_valid,
  output logic [3:0][HANDLE_W-1:0]         g_wr_handle,
  output logic [3:0][RECORD_W-1:0]         g_wr_data,
  output logic [2:0]                       g_need,
  input  logic [2:0]                       room,
  input  logic [1:0]                       union_need,

  // UNION REQUESTS
  output logic                             request_push,
  output logic [5:0]                       request_valid,
  output logic [HANDLE_W-1:0]              request_x,
  output logic [5:0][HANDLE_W-1:0]         request_y,
  output logic [5:0]                       request_boundary,
  input  logic                             request_room
);

  localparam int QUEUE_DEPTH = 8;
  localparam int STAGING = 6;
  localparam int CACHE_DEPTH = 8;
  localparam int CANDIDATES = 7;            // self, e0, e1, e2, m0, m1, m2

  logic pass_active;
  logic merging;

  // ---------------------------------------------------------------------------------------------------------------
  // PASS CONTROL
  logic pass_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      merging <= 1'b0;
    end else begin
      if (grow_start || merge_start) begin
        pass_active <= 1'b1;
        merging <= merge_start;
      end else if (pass_finish) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign pass_done = pass_finish;

  // ---------------------------------------------------------------------------------------------------------------
  // SCAN ROUND VERTICES
  logic [ROUND_W-1:0] scan_t;
  logic [3:0] scan_a;
  logic [2:0] scan_c;
  logic scan_end;
  logic scan_take;
  logic [HANDLE_W-1:0] scan_handle;

  assign scan_end = scan_t == rounds;

  ufd_bank_hash u_scan_hash (.round(scan_t), .row(scan_a), .column(scan_c), .handle(scan_handle));

  always_ff @(posedge clk) begin
    if (grow_start || merge_start) begin
      scan_t <= '0;
      scan_a <= '0;
      scan_c <= '0;
    end else if (scan_take) begin
      if (scan_c == 3'd4) begin
        scan_c <= '0;
        if (scan_a == 4'd11) begin
          scan_a <= '0;
          scan_t <= scan_t + 5'd1;
        end else begin
          scan_a <= scan_a + 4'd1;
        end
      end else begin
        scan_c <= scan_c + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // INTAKE AND DECODE
  // A listed handle is registered before it is decoded, to keep the list macro's output path short.
  logic d0_valid;
  logic [HANDLE_W-1:0] d0_handle;
  logic d0_take;
  logic d1_valid;
  logic [HANDLE_W-1:0] d1_handle;
  logic [ROUND_W-1:0] d1_round;
  logic [3:0] d1_row;
  logic [2:0] d1_column;
  logic d1_accept;
  logic d1_load;
  logic allocate;
  logic [ROUND_W-1:0] d0_round;
  logic [3:0] d0_row;
  logic [2:0] d0_column;
  logic intake_end;

  ufd_handle_decode u_decode (.handle(d0_handle), .round(d0_round), .row(d0_row), .column(d0_column));

  assign d1_accept = pass_active & (!d1_valid | allocate);
  assign d0_take = d1_accept & d0_valid & !scan_round;
  assign list_ready = pass_active & !scan_round & (!d0_valid | d0_take);
  assign scan_take = d1_accept & scan_round & !scan_end;
  assign d1_load = scan_take | d0_take;
  assign intake_end = (scan_round ? scan_end : (list_end & !d0_valid)) & !d1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
    end else if (list_ready && list_valid) begin
      d0_valid <= 1'b1;
    end else if (d0_take) begin
      d0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_ready && list_valid) begin
      d0_handle <= list_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else if (d1_load) begin
      d1_valid <= 1'b1;
    end else if (allocate) begin
      d1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_load) begin
      if (scan_round) begin
        d1_handle <= scan_handle;
        d1_round <= scan_t;
        d1_row <= scan_a;
        d1_column <= scan_c;
      end else begin
        d1_handle <= d0_handle;
        d1_round <= d0_round;
        d1_row <= d0_row;
        d1_column <= d0_column;
      end
    end
  end

  logic [2:0][HANDLE_W-1:0] d1_edge_handle;
  logic [2:0] d1_edge_present;
  logic [1:0] d1_edge_boundary;
  logic [2:0][HANDLE_W-1:0] d1_owner_handle;
  logic [2:0] d1_owner_present;

  ufd_neighbours u_neighbours (
    .round          (d1_round),
    .row            (d1_row),
    .column         (d1_column),
    .rounds         (rounds),
    .edge_handle    (d1_edge_handle),
    .edge_present   (d1_edge_present),
    .edge_boundary  (d1_edge_boundary),
    .owner_handle   (d1_owner_handle),
    .owner_present  (d1_owner_present)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // VERTEX QUEUE
  // Entries stay from allocation until their step has passed S2, so squashed steps can issue again.
  typedef struct packed {
    logic [HANDLE_W-1:0]        vertex;
    logic [2:0][HANDLE_W-1:0]   edge_handle;
    logic [2:0]                 edge_present;
    logic [1:0]                 edge_boundary;
    logic [2:0][HANDLE_W-1:0]   owner_handle;
    logic [2:0]                 owner_present;
  } vertex_t;

  vertex_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_active;
  logic [3:0] queue_tail;
  logic [3:0] queue_found;
  logic [3:0] queue_issue;
  logic [3:0] queue_head;
  vertex_t d1_vertex;

  assign d1_vertex.vertex = d1_handle;
  assign d1_vertex.edge_handle = d1_edge_handle;
  assign d1_vertex.edge_present = d1_edge_present;
  assign d1_vertex.edge_boundary = d1_edge_boundary;
  assign d1_vertex.owner_handle = d1_owner_handle;
  assign d1_vertex.owner_present = d1_owner_present;

  assign allocate = d1_valid & ((queue_tail - queue_head) != 4'(QUEUE_DEPTH));
  assign vertex_valid = allocate & !merging;
  assign vertex_handle = d1_handle;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic entry_clk;
    vertex_t entry_q;
    ufd_clock_gate u_gate (
      .clk          (clk),
      .enable       ((allocate & (queue_tail[2:0] == 3'(q))) | rst),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      entry_q <= d1_vertex;
    end
    assign queue[q] = entry_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < found_count) begin
        queue_active[queue_found[2:0] + 3'(k)] <= found_active[k];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // PIPELINE S0 TO S2
  logic s0_ready;
  logic s0_fire;
  logic s1_valid;
  logic [2:0] s1_index;
  logic s2_valid;
  logic stall;
  logic stall_q;
  logic s2_go;
  vertex_t s0_vertex;
  vertex_t s1_vertex;

  // S0 rests for a cycle after a stall so that the lower-priority readers can drain what S2 waits for.
  assign s0_ready = pass_active & (queue_issue != queue_found) & !stall_q;
  assign s0_fire = s0_ready & ((rd_grant & rd_valid) == rd_valid);

  assign s0_vertex = queue[queue_issue[2:0]];
  assign rd_valid[0] = s0_ready;
  assign rd_handle[0] = s0_vertex.vertex;
  for (genvar i = 0; i < 3; i++) begin : g_owner_read
    assign rd_valid[i+1] = s0_ready & s0_vertex.owner_present[i];
    assign rd_handle[i+1] = s0_vertex.owner_handle[i];
  end

  always_ff @(posedge clk) begin
    if (rst || grow_start || merge_start) begin
      queue_tail <= '0;
      queue_found <= '0;
      queue_issue <= '0;
      queue_head <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (allocate) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (merging) begin
        queue_found <= queue_found + 4'(allocate);
      end else begin
        queue_found <= queue_found + 4'(found_count);
      end
      if (s2_go) begin
        queue_head <= queue_head + 4'd1;
      end

      // A stalled S2 squashes S0 and S1, which issue again once it has passed.
      if (stall) begin
        queue_issue <= queue_head + 4'd1;
        s1_valid <= 1'b0;
      end else begin
        if (s0_fire) begin
          queue_issue <= queue_issue + 4'd1;
        end
        s1_valid <= s0_fire;
        s2_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_index <= queue_issue[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  assign s1_vertex = queue[s1_index];

  // The root find's reads come first while fewer than four found vertices wait for S0.
  always_ff @(posedge clk) begin
    if (rst) begin
      find_lead <= 1'b0;
    end else begin
      find_lead <= (queue_found - queue_issue) < 4'd4;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // NEXT-LIST FLAGS
  // One array of 128 flags per bank; the seven candidates of a step lie in seven distinct banks. The flag
  // addresses are set up in S0 and registered with S1, which then reads the arrays and adds the flags that S2 sets
  // in the same cycle.
  logic [CANDIDATES-1:0][HANDLE_W-1:0] s0_candidate;
  logic [CANDIDATES-1:0] s0_present;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] s0_flag_addr;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] flag_read_addr;
  logic [CANDIDATES-1:0][2:0] s1_candidate_bank;
  logic [BANKS-1:0] flag_read;
  logic [BANKS-1:0] flag_push;
  logic [BANKS-1:0] flag_set;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] flag_set_addr;
  logic [CANDIDATES-1:0] s1_flag;
  logic [BANKS-1:0][BANK_DEPTH-1:0] flags;

  assign s0_candidate[0] = s0_vertex.vertex;
  assign s0_candidate[1] = s0_vertex.edge_handle[0];
  assign s0_candidate[2] = s0_vertex.edge_handle[1];
  assign s0_candidate[3] = s0_vertex.edge_handle[2];
  assign s0_candidate[4] = s0_vertex.owner_handle[0];
  assign s0_candidate[5] = s0_vertex.owner_handle[1];
  assign s0_candidate[6] = s0_vertex.owner_handle[2];
  assign s0_present = {s0_vertex.owner_present, s0_vertex.edge_present & {1'b1, ~s0_vertex.edge_boundary}, 1'b1};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      s0_flag_addr[b] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (s0_present[c] && s0_candidate[c][HANDLE_W-1 -: 3] == 3'(b)) begin
          s0_flag_addr[b] = s0_flag_addr[b] | s0_candidate[c][BANK_ADDR_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      flag_read_addr <= s0_flag_addr;
      for (int c = 0; c < CANDIDATES; c++) begin
        s1_candidate_bank[c] <= s0_candidate[c][HANDLE_W-1 -: 3];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      flag_read[b] = flags[b][flag_read_addr[b]] | (flag_set[b] & (flag_set_addr[b] == flag_read_addr[b]));
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      s1_flag[c] = flag_read[s1_candidate_bank[c]];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_flags
    logic flag_clk;
    logic [BANK_DEPTH-1:0] flags_q;
    ufd_clock_gate u_gate (
      .clk          (clk),
      .enable       (flag_set[b] | grow_start | rst),
      .test_enable  (scan_en),
      .gated_clk    (flag_clk)
    );
    always_ff @(posedge flag_clk) begin
      if (grow_start) begin
        flags_q <= '0;
      end else begin
        flags_q <= flags_q | (BANK_DEPTH'(flag_set[b]) << flag_set_addr[b]);
      end
    end
    assign flags[b] = flags_q;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // S2 REGISTERS
  vertex_t s2_vertex;
  logic s2_active;
  logic [CANDIDATES-1:0] s2_flag;
  logic [HANDLE_W-1:0] s2_parent;
  logic [SIZE_W-1:0] s2_size;
  logic s2_parity;
  logic [8:0] s2_self_g;                    // {fusion e2..e0, growth e2..e0}
  logic [2:0][8:0] s2_owner_g;
  logic s2_clk;

  ufd_clock_gate u_gate_s2 (.clk(clk), .enable((s1_valid & !stall) | rst), .test_enable(scan_en), .gated_clk(s2_clk));

  always_ff @(posedge s2_clk) begin
    s2_vertex <= s1_vertex;
    s2_active <= queue_active[s1_index];
    s2_flag <= s1_flag;
    s2_parent <= rd_data[0][9:0];
    s2_size <= rd_data[0][SIZE_LSB +: SIZE_W];
    s2_parity <= rd_data[0][PARITY_BIT];
    s2_self_g <= rd_data[0][31:23];
    for (int i = 0; i < 3; i++) begin
      s2_owner_g[i] <= rd_data[i+1][31:23];
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // S2 UPDATE
  logic [2:0][1:0] self_growth;
  logic [2:0] self_fusion;
  logic [2:0][1:0] owner_growth;
  logic [2:0] owner_fusion;
  logic [2:0] grow_edge;
  logic [2:0] full_edge;
  logic [2:0] grow_owner;
  logic [2:0] full_owner;
  logic [2:0][1:0] self_growth_next;
  logic [2:0][1:0] owner_growth_next;
  logic open_after;
  logic untouched;
  logic [CANDIDATES-1:0] push_candidate;
  logic [CANDIDATES-1:0] push;
  logic [2:0] push_total;
  logic [3:0] write_want;
  logic [2:0] fused_edge;
  logic [2:0] fused_owner;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      self_growth[i] = s2_self_g[2*i +: 2];
      self_fusion[i] = s2_self_g[6+i];
      owner_growth[i] = s2_owner_g[i][2*i +: 2];
      owner_fusion[i] = s2_owner_g[i][6+i];
    end
  end

  // Growth
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      grow_edge[i] = !merging & s2_active & s2_vertex.edge_present[i] & !self_growth[i][1];
      full_edge[i] = grow_edge[i] & self_growth[i][0];
      self_growth_next[i] = grow_edge[i] ? {self_growth[i][0], !self_growth[i][0]} : self_growth[i];
      grow_owner[i] = !merging & s2_active & s2_vertex.owner_present[i] & !owner_growth[i][1];
      full_owner[i] = grow_owner[i] & owner_growth[i][0];
      owner_growth_next[i] = grow_owner[i] ? {owner_growth[i][0], !owner_growth[i][0]} : owner_growth[i];
    end
  end

  always_comb begin
    open_after = 1'b0;
    for (int i = 0; i < 3; i++) begin
      open_after = open_after | (s2_vertex.edge_present[i] & !self_growth_next[i][1])
                 | (s2_vertex.owner_present[i] & !owner_growth_next[i][1]);
    end
  end

  assign untouched = (s2_parent == s2_vertex.vertex) & (s2_size == SIZE_W'(1)) & !s2_parity;

  // Pushes
  assign push_candidate[0] = open_after & !untouched;
  assign push_candidate[1] = full_edge[0] & !s2_vertex.edge_boundary[0];
  assign push_candidate[2] = full_edge[1] & !s2_vertex.edge_boundary[1];
  assign push_candidate[3] = full_edge[2];
  assign push_candidate[6:4] = full_owner;
  assign push = (merging || !s2_valid) ? '0 : (push_candidate & ~s2_flag);

  always_comb begin
    push_total = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      push_total = push_total + 3'(push[c]);
    end
  end

  // Merge walk
  assign fused_edge = merging ? self_fusion : 3'b0;
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fused_owner[i] = merging & s2_vertex.owner_present[i] & owner_fusion[i];
    end
  end

  // Writes: self and owners, group G
  assign write_want[0] = s2_valid & ((|grow_edge) | (|fused_edge));
  assign write_want[3:1] = {3{s2_valid}} & (grow_owner | fused_owner);
  // Every record written counts as a new entry, so the room check stays off the window's compare path.
  always_comb begin
    g_need = '0;
    for (int j = 0; j < 4; j++) begin
      g_need = g_need + 3'(write_want[j]);
    end
  end

  always_comb begin
    g_wr_handle[0] = s2_vertex.vertex;
    g_wr_data[0] = '0;
    for (int i = 0; i < 3; i++) begin
      g_wr_data[0][GROWTH_LSB + 2*i +: 2] = self_growth_next[i];
      g_wr_data[0][FUSION_LSB + i] = merging ? 1'b0 : (self_fusion[i] | full_edge[i]);
    end
    for (int i = 0; i < 3; i++) begin
      g_wr_handle[i+1] = s2_vertex.owner_handle[i];
      g_wr_data[i+1] = '0;
      g_wr_data[i+1][31:23] = s2_owner_g[i];
      g_wr_data[i+1][GROWTH_LSB + 2*i +: 2] = owner_growth_next[i];
      g_wr_data[i+1][FUSION_LSB + i] = merging ? 1'b0 : (owner_fusion[i] | full_owner[i]);
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // PUSH STAGING
  logic [STAGING-1:0][HANDLE_W-1:0] staging;
  logic [2:0] staging_count;
  logic [1:0] staging_out;
  logic [2:0] staging_keep;
  logic staging_room;
  logic [CANDIDATES-1:0][HANDLE_W-1:0] s2_candidate;
  logic [STAGING-1:0][HANDLE_W-1:0] staging_kept;
  logic [CANDIDATES-1:0][2:0] push_slot;
  logic [STAGING-1:0][HANDLE_W-1:0] staging_next;

  assign s2_candidate[0] = s2_vertex.vertex;
  assign s2_candidate[1] = s2_vertex.edge_handle[0];
  assign s2_candidate[2] = s2_vertex.edge_handle[1];
  assign s2_candidate[3] = s2_vertex.edge_handle[2];
  assign s2_candidate[4] = s2_vertex.owner_handle[0];
  assign s2_candidate[5] = s2_vertex.owner_handle[1];
  assign s2_candidate[6] = s2_vertex.owner_handle[2];

  assign staging_out = (staging_count >= 3'd3) ? 2'd3 : staging_count[1:0];
  assign staging_keep = staging_count - 3'(staging_out);
  assign staging_room = push_total <= 3'(STAGING) - staging_keep;
  assign push_count = staging_out;
  assign push_handle = staging[2:0];

  always_comb begin
    for (int j = 0; j < STAGING; j++) begin
      staging_kept[j] = staging[(j + 32'(staging_out)) % STAGING];
    end
    staging_next = staging_kept;
    for (int c = 0; c < CANDIDATES; c++) begin
      push_slot[c] = staging_keep;
      for (int k = 0; k < c; k++) begin
        push_slot[c] = push_slot[c] + 3'(push[k]);
      end
    end
    for (int j = 0; j < STAGING; j++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (push[c] && push_slot[c] == 3'(j)) begin
          staging_next[j] = s2_candidate[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || grow_start) begin
      staging_count <= '0;
    end else begin
      staging_count <= staging_keep + (s2_go ? push_total : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    staging <= s2_go ? staging_next : staging_kept;
  end

  // Flags set by this step; the address does not wait for the stall
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      flag_push[b] = 1'b0;
      flag_set_addr[b] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (push[c] && s2_candidate[c][HANDLE_W-1 -: 3] == 3'(b)) begin
          flag_push[b] = 1'b1;
          flag_set_addr[b] = flag_set_addr[b] | s2_candidate[c][BANK_ADDR_W-1:0];
        end
      end
      flag_set[b] = flag_push[b] & s2_go;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // STALL
  logic window_room;
  logic [7:0] room_at_least;

  // Thresholds of the room do not wait for the need.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      room_at_least[k] = room >= 3'(k);
    end
  end

  assign window_room = room_at_least[g_need + 3'(union_need)];
  assign stall = s2_valid & !(window_room & (merging ? request_room : staging_room));
  assign s2_go = s2_valid & !stall;

  assign g_fwd_valid = write_want;
  assign g_wr_valid = write_want & {4{s2_go}};
  assign expansion = s2_go & !merging;

  // ---------------------------------------------------------------------------------------------------------------
  // UNION REQUESTS
  assign request_push = s2_go & merging;
  assign request_x = s2_vertex.vertex;
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      request_valid[i] = fused_edge[i];
      request_y[i] = s2_vertex.edge_handle[i];
      request_boundary[i] = (i < 2) ? s2_vertex.edge_boundary[i % 2] : 1'b0;
      request_valid[i+3] = fused_owner[i];
      request_y[i+3] = s2_vertex.owner_handle[i];
      request_boundary[i+3] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // ROOT STATUS CACHE
  logic [CACHE_DEPTH-1:0] cache_valid;
  logic [CACHE_DEPTH-1:0][HANDLE_W-1:0] cache_key_q;
  logic [CACHE_DEPTH-1:0][HANDLE_W-1:0] cache_root_q;
  logic [CACHE_DEPTH-1:0] cache_active_q;
  logic [2:0] cache_next;
  logic cache_two;

  always_comb begin
    cache_hit = 1'b0;
    cache_root = '0;
    cache_active = 1'b0;
    for (int k = 0; k < CACHE_DEPTH; k++) begin
      if (cache_valid[k] && cache_key_q[k] == cache_key) begin
        cache_hit = 1'b1;
        cache_root = cache_root | cache_root_q[k];
        cache_active = cache_active | cache_active_q[k];
      end
    end
  end

  assign cache_two = cache_fill_parent != cache_fill_root;

  always_ff @(posedge clk) begin
    if (rst || grow_start) begin
      cache_valid <= '0;
      cache_next <= '0;
    end else if (cache_fill) begin
      cache_valid[cache_next] <= 1'b1;
      if (cache_two) begin
        cache_valid[cache_next + 3'd1] <= 1'b1;
        cache_next <= cache_next + 3'd2;
      end else begin
        cache_next <= cache_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_fill) begin
      cache_key_q[cache_next] <= cache_fill_root;
      cache_root_q[cache_next] <= cache_fill_root;
      cache_active_q[cache_next] <= cache_fill_active;
      if (cache_two) begin
        cache_key_q[cache_next + 3'd1] <= cache_fill_parent;
        cache_root_q[cache_next + 3'd1] <= cache_fill_root;
        cache_active_q[cache_next + 3'd1] <= cache_fill_active;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // END OF PASS
  assign pass_finish = pass_active & intake_end & (queue_head == queue_tail) & !s1_valid & !s2_valid
                     & (staging_count == 3'd0);

endmodule
