// Forwarding window in front of the record banks, and the growth-phase root find.
module ufd_find
  import ufd_pkg::*;
#(
  parameter int REQUESTERS = 6
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                grow_phase,

  // RECORD READS, one port per requester
  input  logic [REQUESTERS-1:0]               req_valid,
  input  logic [REQUESTERS-1:0][HANDLE_W-1:0] req_handle,
  input  logic [REQUESTERS-1:0][RECORD_W-1:0] req_raw_data,    // bank data selected by the crossbar
  output logic [REQUESTERS-1:0][RECORD_W-1:0] req_rd_data,

  // DRAIN
  output logic [BANKS-1:0]                    drain_wr_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   drain_wr_addr,
  output logic [BANKS-1:0][RECORD_W-1:0]      drain_wr_data,
  output logic [BANKS-1:0][RECORD_W-1:0]      drain_wr_mask,

  // GROWTH WRITES (group G)
  input  logic [3:0]                          g_fwd_valid,     // before the S2 stall, forwarding only
  input  logic [3:0]                          g_wr_valid,
  input  logic [3:0][HANDLE_W-1:0]            g_wr_handle,
  input  logic [3:0][RECORD_W-1:0]            g_wr_data,
  input  logic [2:0]                          g_need,          // entries the G writes may take

  // UNION WRITES (loser P, winner S)
  input  logic [1:0][HANDLE_W-1:0]            union_handle,    // both roots of the commit
  input  logic [1:0]                          union_want,      // roots the commit in U2 would write
  input  logic                                union_p_valid,
  input  logic                                union_p_select,
  input  logic [HANDLE_W-1:0]                 union_p_parent,
  input  logic                                union_s_valid,
  input  logic                                union_s_select,
  input  logic [22:10]                        union_s_fields,

  output logic [2:0]                          room,            // entries offered to new writes
  output logic                                window_empty,

  // ROOT FIND
  input  logic                                vertex_valid,
  input  logic [HANDLE_W-1:0]                 vertex_handle,
  output logic [1:0]                          found_count,     // finds completed in order, 0 to 3
  output logic [2:0]                          found_active,
  output logic                                find_rd_valid,
  output logic [HANDLE_W-1:0]                 find_rd_handle,
  input  logic                                find_rd_grant,
  input  logic [RECORD_W-1:0]                 find_rd_data,
  output logic [HANDLE_W-1:0]                 cache_key,
  input  logic                                cache_hit,
  input  logic [HANDLE_W-1:0]                 cache_root,
  input  logic                                cache_active,
  output logic                                cache_fill,
  output logic [HANDLE_W-1:0]                 cache_fill_root,
  output logic [HANDLE_W-1:0]                 cache_fill_parent,
  output logic                                cache_fill_active
);

  localparam int DEPTH = FWD_DEPTH;
  localparam int WRITE_PORTS = 6;             // G0 to G3, P, S
  localparam int PORT_P = 4;
  localparam int PORT_S = 5;

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][HANDLE_W-1:0] entry_handle;
  logic [DEPTH-1:0][GROUPS-1:0] entry_mask;   // {G, S, P}
  logic [DEPTH-1:0][RECORD_W-1:0] entry_data;

  // WRITE PORTS
  logic [WRITE_PORTS-1:0] write_valid;
  logic [WRITE_PORTS-1:0][HANDLE_W-1:0] write_handle;
  logic [1:0][HANDLE_W-1:0] candidate;
  logic p_valid;
  logic p_select;
  logic [HANDLE_W-1:0] p_parent;
  logic s_valid;

  // ROOT FIND SIGNALS USED BY THE WINDOW
  logic compress_valid;
  logic [HANDLE_W-1:0] compress_handle;
  logic [HANDLE_W-1:0] compress_parent;

  // ---------------------------------------------------------------------------------------------------------------
  // DRAIN
  logic [BANKS-1:0][DEPTH-1:0] in_bank;
  logic [BANKS-1:0][DEPTH-1:0] drain_select;
  logic [DEPTH-1:0] draining;
  logic lower_in_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lower_in_bank = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        in_bank[b][e] = entry_valid[e] & (entry_handle[e][HANDLE_W-1 -: 3] == 3'(b));
        drain_select[b][e] = in_bank[b][e] & !lower_in_bank;
        lower_in_bank = lower_in_bank | in_bank[b][e];
      end
    end
  end

  always_comb begin
    draining = '0;
    for (int b = 0; b < BANKS; b++) begin
      draining = draining | drain_select[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_wr_en[b] = |in_bank[b];
      drain_wr_addr[b] = '0;
      drain_wr_data[b] = '0;
      drain_wr_mask[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (drain_select[b][e]) begin
          drain_wr_addr[b] = drain_wr_addr[b] | entry_handle[e][BANK_ADDR_W-1:0];
          drain_wr_data[b] = drain_wr_data[b] | entry_data[e];
          drain_wr_mask[b] = drain_wr_mask[b] | ({RECORD_W{entry_mask[e][GROUP_P]}} & MASK_P)
                           | ({RECORD_W{entry_mask[e][GROUP_S]}} & MASK_S)
                           | ({RECORD_W{entry_mask[e][GROUP_G]}} & MASK_G);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // HITS
  // A write to a handle whose entry drains in this cycle still merges into it, and the entry stays valid with the
  // new groups only, because the drain has written the others. Reads see the same values as with a fresh entry,
  // and the hit does not wait for the drain selection.
  logic [3:0][DEPTH-1:0] g_hit_vector;
  logic [3:0] g_hit;
  logic [1:0][DEPTH-1:0] candidate_hit_vector;
  logic [1:0] candidate_hit;

  assign candidate[0] = grow_phase ? compress_handle : union_handle[0];
  assign candidate[1] = union_handle[1];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < DEPTH; e++) begin
        g_hit_vector[j][e] = entry_valid[e] & (entry_handle[e] == g_wr_handle[j]);
      end
      g_hit[j] = |g_hit_vector[j];
    end
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < DEPTH; e++) begin
        candidate_hit_vector[c][e] = entry_valid[e] & (entry_handle[e] == candidate[c]);
      end
      candidate_hit[c] = |candidate_hit_vector[c];
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // OFFERED ENTRIES
  // Each cycle up to six free entries are offered to new writes, numbered 0 to 5, and the room checks count them.
  // The offer is registered, and the next one is chosen below from signals that do not wait for the go of S2.
  localparam int SLOTS = 6;

  logic [SLOTS-1:0][DEPTH-1:0] offered;
  logic [DEPTH-1:0] offered_any;
  logic [DEPTH-1:0] choosable;
  logic [DEPTH-1:0][4:0] choosable_rank;
  logic [SLOTS-1:0][DEPTH-1:0] offered_next;
  logic [2:0] offered_count_next;
  logic [4:0] choosable_count;

  always_comb begin
    offered_any = '0;
    for (int s = 0; s < SLOTS; s++) begin
      offered_any = offered_any | offered[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= '0;
      room <= '0;
    end else begin
      offered <= offered_next;
      room <= offered_count_next;
    end
  end

  assign window_empty = !(|entry_valid);

  // ---------------------------------------------------------------------------------------------------------------
  // P AND S PORTS
  // In the growth phase the P port carries the compression write into candidate 0; the S port is idle.
  logic [1:0] candidate_want;
  logic [1:0] candidate_go;

  assign p_valid = grow_phase ? compress_valid : union_p_valid;
  assign p_select = grow_phase ? 1'b0 : union_p_select;
  assign p_parent = grow_phase ? compress_parent : union_p_parent;
  assign s_valid = !grow_phase & union_s_valid;
  assign candidate_want[0] = grow_phase ? compress_want : union_want[0];
  assign candidate_want[1] = !grow_phase & union_want[1];
  assign candidate_go[0] = (p_valid & !p_select) | (s_valid & !union_s_select);
  assign candidate_go[1] = (p_valid & p_select) | (s_valid & union_s_select);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_valid[j] = g_wr_valid[j];
      write_handle[j] = g_wr_handle[j];
    end
    write_valid[PORT_P] = p_valid;
    write_handle[PORT_P] = candidate[p_select];
    write_valid[PORT_S] = s_valid;
    write_handle[PORT_S] = candidate[union_s_select];
  end

  // ---------------------------------------------------------------------------------------------------------------
  // ALLOCATION
  // Offered slots are numbered with the G writes first in the growth phase and the union's roots first in the merge
  // phase. A writer's room check counts its own records and those of the writers numbered before it, so a writer
  // that goes always finds its slots offered. Slots follow what the writers want, not what they find in the window,
  // to keep the numbering off the compare path. A write to a handle for which an earlier writer of the cycle takes
  // a new entry shares that entry.
  logic [1:0][3:0] same_handle;
  logic [3:0] compress_share;               // growth: candidate 0 shares the new entry of G write j
  logic [3:0][1:0] g_share;                 // merge: G write j shares the new entry of candidate c
  logic [3:0] g_new;
  logic [1:0] candidate_new;
  logic [2:0] g_total;
  logic [2:0] g_base;
  logic [2:0] candidate_base;
  logic [3:0][2:0] g_index;
  logic [1:0][2:0] candidate_index;
  logic [DEPTH-1:0][3:0] allocate_g;
  logic [DEPTH-1:0][1:0] allocate_candidate;
  logic [DEPTH-1:0] allocated;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        same_handle[c][j] = g_fwd_valid[j] & candidate_want[c] & (g_wr_handle[j] == candidate[c]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      compress_share[j] = grow_phase & same_handle[0][j] & !g_hit[j];
      for (int c = 0; c < 2; c++) begin
        g_share[j][c] = !grow_phase & same_handle[c][j] & !candidate_hit[c];
      end
      g_new[j] = g_fwd_valid[j] & !g_hit[j] & !(|g_share[j]);
    end
    candidate_new[0] = candidate_want[0] & !candidate_hit[0] & !(|compress_share);
    candidate_new[1] = candidate_want[1] & !candidate_hit[1];
  end

  always_comb begin
    g_total = '0;
    for (int j = 0; j < 4; j++) begin
      g_total = g_total + 3'(g_fwd_valid[j]);
    end
    g_base = grow_phase ? 3'd0 : 3'(candidate_want[0]) + 3'(candidate_want[1]);
    candidate_base = grow_phase ? g_total : 3'd0;
    for (int j = 0; j < 4; j++) begin
      g_index[j] = g_base;
      for (int k = 0; k < j; k++) begin
        g_index[j] = g_index[j] + 3'(g_fwd_valid[k]);
      end
    end
    candidate_index[0] = candidate_base;
    candidate_index[1] = candidate_base + 3'(candidate_want[0]);
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < 4; j++) begin
        allocate_g[e][j] = g_new[j] & offered[g_index[j]][e];
      end
      for (int c = 0; c < 2; c++) begin
        allocate_candidate[e][c] = candidate_new[c] & offered[candidate_index[c]][e];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // NEXT OFFER
  // An entry is chosen when it is free and not offered, when it is offered at a slot numbered past every writer of
  // this cycle, or when it drains in this cycle and no write of the cycle could merge into it. The last two are free
  // in the next cycle whatever the go signals decide, so the choice still waits only for the wants and the compares.
  logic [2:0] slots_wanted;
  logic [DEPTH-1:0] offered_unwanted;
  logic [DEPTH-1:0] may_merge;
  logic [DEPTH-1:0] drain_free;

  always_comb begin
    slots_wanted = g_total + 3'(candidate_want[0]) + 3'(candidate_want[1]);
    offered_unwanted = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (3'(s) >= slots_wanted) begin
        offered_unwanted = offered_unwanted | offered[s];
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      may_merge[e] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        may_merge[e] = may_merge[e] | (g_fwd_valid[j] & g_hit_vector[j][e]);
      end
      for (int c = 0; c < 2; c++) begin
        may_merge[e] = may_merge[e] | (candidate_want[c] & candidate_hit_vector[c][e]);
      end
    end
    drain_free = draining & ~may_merge;
  end

  always_comb begin
    choosable = (~entry_valid & ~offered_any) | offered_unwanted | drain_free;
    choosable_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      choosable_rank[e] = '0;
      for (int k = 0; k < e; k++) begin
        choosable_rank[e] = choosable_rank[e] + 5'(choosable[k]);
      end
      choosable_count = choosable_count + 5'(choosable[e]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        offered_next[s][e] = choosable[e] & (choosable_rank[e] == 5'(s));
      end
    end
    offered_count_next = (choosable_count > 5'(SLOTS)) ? 3'(SLOTS) : 3'(choosable_count);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // ENTRY UPDATE
  // A write that merges into an entry loads only when it goes, and keeps a draining entry valid. A new entry loads
  // what its writer wants, since it stays invalid unless the writer goes, so only the valid bit waits for the late
  // go signals.
  logic [DEPTH-1:0][3:0] g_select;
  logic [DEPTH-1:0][1:0] candidate_new_target;
  logic [DEPTH-1:0] g_load;
  logic [DEPTH-1:0] p_load;
  logic [DEPTH-1:0] s_load;
  logic [DEPTH-1:0] merging;
  logic [DEPTH-1:0] allocating;
  logic [DEPTH-1:0][RECORD_W-1:0] g_load_data;
  logic [DEPTH-1:0][HANDLE_W-1:0] allocate_handle;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      g_load_data[e] = '0;
      allocate_handle[e] = '0;
      allocated[e] = 1'b0;
      allocating[e] = 1'b0;
      g_load[e] = 1'b0;
      merging[e] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        g_select[e][j] = g_hit_vector[j][e] | allocate_g[e][j] | (|(g_share[j] & allocate_candidate[e]));
        if (g_fwd_valid[j] && g_select[e][j]) begin
          g_load_data[e] = g_load_data[e] | g_wr_data[j];
        end
        if (allocate_g[e][j]) begin
          allocate_handle[e] = allocate_handle[e] | g_wr_handle[j];
          allocating[e] = 1'b1;
          allocated[e] = allocated[e] | g_wr_valid[j] | (candidate_go[0] & compress_share[j]);
        end
        g_load[e] = g_load[e] | (g_wr_valid[j] & g_hit_vector[j][e])
                  | (g_fwd_valid[j] & (allocate_g[e][j] | (|(g_share[j] & allocate_candidate[e]))));
        merging[e] = merging[e] | (g_wr_valid[j] & g_hit_vector[j][e]);
      end
      for (int c = 0; c < 2; c++) begin
        candidate_new_target[e][c] = allocate_candidate[e][c];
        if (allocate_candidate[e][c]) begin
          allocate_handle[e] = allocate_handle[e] | candidate[c];
          allocating[e] = 1'b1;
          allocated[e] = allocated[e] | candidate_go[c] | (|(g_wr_valid & {g_share[3][c], g_share[2][c], g_share[1][c], g_share[0][c]}));
        end
        merging[e] = merging[e] | (candidate_go[c] & candidate_hit_vector[c][e]);
      end
      candidate_new_target[e][0] = candidate_new_target[e][0] | (|(compress_share & allocate_g[e]));
      p_load[e] = (p_valid & candidate_hit_vector[p_select][e])
                | (candidate_want[p_select] & candidate_new_target[e][p_select]);
      s_load[e] = (s_valid & candidate_hit_vector[union_s_select][e])
                | (!grow_phase & candidate_want[union_s_select] & candidate_new_target[e][union_s_select]);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic handle_clk;
    logic g_clk;
    logic p_clk;
    logic s_clk;

    ufd_clock_gate u_gate_handle (.clk(clk), .enable(allocating[e] | rst), .test_enable(scan_en), .gated_clk(handle_clk));
    ufd_clock_gate u_gate_g (.clk(clk), .enable(g_load[e] | rst), .test_enable(scan_en), .gated_clk(g_clk));
    ufd_clock_gate u_gate_p (.clk(clk), .enable(p_load[e] | rst), .test_enable(scan_en), .gated_clk(p_clk));
    ufd_clock_gate u_gate_s (.clk(clk), .enable(s_load[e] | rst), .test_enable(scan_en), .gated_clk(s_clk));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= (entry_valid[e] & (!draining[e] | merging[e])) | allocated[e];
      end
    end

    always_ff @(posedge clk) begin
      entry_mask[e] <= ({3{entry_valid[e] & !draining[e]}} & entry_mask[e]) | {g_load[e], s_load[e], p_load[e]};
    end

    logic [HANDLE_W-1:0] handle_q;
    logic [RECORD_W-1:23] g_q;
    logic [22:10] s_q;
    logic [9:0] p_q;

    always_ff @(posedge handle_clk) begin
      handle_q <= allocate_handle[e];
    end

    always_ff @(posedge g_clk) begin
      g_q <= g_load_data[e][RECORD_W-1:23];
    end

    always_ff @(posedge p_clk) begin
      p_q <= p_parent;
    end

    always_ff @(posedge s_clk) begin
      s_q <= union_s_fields;
    end

    assign entry_handle[e] = handle_q;
    assign entry_data[e] = {g_q, s_q, p_q};
  end

  // ---------------------------------------------------------------------------------------------------------------
  // WRITES OF THE PREVIOUS CYCLE
  logic [3:0][RECORD_W-1:23] last_g_data;
  logic [HANDLE_W-1:0] last_p_parent;
  logic [22:10] last_s_fields;

  for (genvar j = 0; j < 4; j++) begin : g_last_g
    logic last_clk;
    logic [RECORD_W-1:23] data_q;
    ufd_clock_gate u_gate (.clk(clk), .enable(g_wr_valid[j] | rst), .test_enable(scan_en), .gated_clk(last_clk));
    always_ff @(posedge last_clk) begin
      data_q <= g_wr_data[j][RECORD_W-1:23];
    end
    assign last_g_data[j] = data_q;
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      last_p_parent <= p_parent;
    end
    if (s_valid) begin
      last_s_fields <= union_s_fields;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // READ PORTS
  // Each requester's handle is compared with the entries in its issue cycle, before the crossbar's grant, and the
  // matching entry is captured. In the SRAM cycle the captured groups, the writes of the issue cycle and the writes
  // of this cycle are laid over the bank data after the crossbar's mux. P and S writes of this cycle are forwarded
  // when wanted, before their room check; a read that could see one that does not go is squashed, and a compression
  // that is dropped only leaves an ancestor in place of another.
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_read
    logic [RECORD_W-1:0] early_data;
    logic [2:0] early_mask;
    logic [WRITE_PORTS-1:0] write_match;
    logic capture_clk;
    logic [RECORD_W-1:0] capture_data;
    logic [2:0] capture_mask;
    logic [WRITE_PORTS-1:0] last_hit;
    logic [HANDLE_W-1:0] read_handle;
    logic [3:0] now_g_hit;
    logic [1:0] now_candidate_hit;
    logic now_p_hit;
    logic now_s_hit;
    logic [RECORD_W-1:0] forward_data;
    logic [2:0] forward_mask;
    logic [RECORD_W-1:0] now_g_data;

    // Early compare against the entries present in the issue cycle
    always_comb begin
      early_data = '0;
      early_mask = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[e] && entry_handle[e] == req_handle[r]) begin
          early_data = early_data | entry_data[e];
          early_mask = early_mask | entry_mask[e];
        end
      end
      for (int i = 0; i < WRITE_PORTS; i++) begin
        write_match[i] = write_valid[i] & (write_handle[i] == req_handle[r]);
      end
    end

    ufd_clock_gate u_gate (.clk(clk), .enable(req_valid[r] | rst), .test_enable(scan_en), .gated_clk(capture_clk));

    always_ff @(posedge capture_clk) begin
      capture_data <= early_data;
      capture_mask <= early_mask;
      last_hit <= write_match;
      read_handle <= req_handle[r];
    end

    // Writes of the issue cycle over the captured entry
    always_comb begin
      forward_data = capture_data;
      forward_mask = capture_mask;
      for (int j = 0; j < 4; j++) begin
        if (last_hit[j]) begin
          forward_data[RECORD_W-1:23] = last_g_data[j];
          forward_mask[GROUP_G] = 1'b1;
        end
      end
      if (last_hit[PORT_P]) begin
        forward_data[9:0] = last_p_parent;
        forward_mask[GROUP_P] = 1'b1;
      end
      if (last_hit[PORT_S]) begin
        forward_data[22:10] = last_s_fields;
        forward_mask[GROUP_S] = 1'b1;
      end
    end

    // Writes of the SRAM cycle
    always_comb begin
      now_g_data = '0;
      for (int j = 0; j < 4; j++) begin
        now_g_hit[j] = g_fwd_valid[j] & (g_wr_handle[j] == read_handle);
        if (now_g_hit[j]) begin
          now_g_data = now_g_data | g_wr_data[j];
        end
      end
      for (int c = 0; c < 2; c++) begin
        now_candidate_hit[c] = candidate_want[c] & (candidate[c] == read_handle);
      end
      now_p_hit = now_candidate_hit[p_select];
      now_s_hit = !grow_phase & now_candidate_hit[union_s_select];
    end

    always_comb begin
      req_rd_data[r] = req_raw_data[r];
      if (now_g_hit != 4'b0) begin
        req_rd_data[r][RECORD_W-1:23] = now_g_data[RECORD_W-1:23];
      end else if (forward_mask[GROUP_G]) begin
        req_rd_data[r][RECORD_W-1:23] = forward_data[RECORD_W-1:23];
      end
      if (now_p_hit) begin
        req_rd_data[r][9:0] = p_parent;
      end else if (forward_mask[GROUP_P]) begin
        req_rd_data[r][9:0] = forward_data[9:0];
      end
      if (now_s_hit) begin
        req_rd_data[r][22:10] = union_s_fields;
      end else if (forward_mask[GROUP_S]) begin
        req_rd_data[r][22:10] = forward_data[22:10];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // ROOT FIND
  localparam int FIFO_DEPTH = 8;

  logic [FIFO_DEPTH-1:0][HANDLE_W-1:0] fifo_handle;
  logic [3:0] fifo_write;
  logic [3:0] fifo_issue;
  logic [3:0] fifo_done;

  logic f1_valid;
  logic f1_walk;
  logic [HANDLE_W-1:0] f1_handle;
  logic f2_valid;
  logic f2_walk;
  logic [HANDLE_W-1:0] f2_handle;
  logic [HANDLE_W-1:0] f2_parent;
  logic f2_parity;
  logic f2_boundary;

  logic walking;
  logic walk_pending;
  logic walk_block;
  logic [HANDLE_W-1:0] walk_node;
  logic [HANDLE_W-1:0] walk_vertex;
  logic [HANDLE_W-1:0] walk_parent;

  logic f2_root;
  logic f2_active;
  logic f2_normal;
  logic normal_done;
  logic follow_take;
  logic follow_miss;
  logic [1:0] follow_count;
  logic [1:0] follow_by_walk;
  logic [1:0] follow_active;
  logic walk_done;
  logic walk_start;
  logic walk_step;
  logic step_now;
  logic normal_issue;
  logic compress_want;
  logic compress_room;

  assign f2_root = f2_parent == f2_handle;
  assign f2_active = f2_parity & !f2_boundary;
  assign cache_key = f2_parent;

  // F2 outcome
  assign f2_normal = f2_valid & !f2_walk;
  assign normal_done = f2_normal & (f2_root | cache_hit);
  assign walk_start = f2_normal & !walking & !f2_root & !cache_hit;
  assign walk_done = f2_valid & f2_walk & f2_root;
  assign walk_step = f2_valid & f2_walk & !f2_root;
  assign step_now = walk_start | walk_step;

  // Followers
  // Up to two younger finds that reach F2 during a walk wait for it: a root or a cache hit with its own status,
  // and a vertex whose parent is the one the walk started from with the status the walk finds. Any other find
  // is squashed with those behind it and issued again after the walk.
  assign follow_take = f2_normal & walking & (f2_root | cache_hit | (f2_parent == walk_parent))
                     & (follow_count != 2'd2);
  assign follow_miss = f2_normal & walking & !follow_take;

  always_ff @(posedge clk) begin
    if (rst || !grow_phase || walk_done) begin
      follow_count <= '0;
    end else if (follow_take) begin
      follow_count <= follow_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (follow_take) begin
      follow_by_walk[follow_count[0]] <= !(f2_root | cache_hit);
      follow_active[follow_count[0]] <= f2_root ? f2_active : cache_active;
    end
  end

  // The walk's vertex and its followers complete together.
  assign found_count = walk_done ? 2'd1 + follow_count : 2'(normal_done & !walking);
  assign found_active[0] = (f2_walk | f2_root) ? f2_active : cache_active;
  for (genvar k = 0; k < 2; k++) begin : g_follow_found
    assign found_active[k+1] = follow_by_walk[k] ? f2_active : follow_active[k];
  end

  // Cache fill at the end of a walk
  assign cache_fill = walk_done;
  assign cache_fill_root = f2_handle;
  assign cache_fill_parent = walk_parent;
  assign cache_fill_active = f2_active;

  // Compression write
  // The write is issued in the cycle after F2, to keep the cache lookup away from the window's allocation.
  always_ff @(posedge clk) begin
    if (rst || !grow_phase) begin
      compress_want <= 1'b0;
    end else begin
      compress_want <= (normal_done & !f2_root & (cache_root != f2_parent)) | (walk_done & (walk_parent != f2_handle));
    end
  end

  always_ff @(posedge clk) begin
    compress_handle <= f2_walk ? walk_vertex : f2_handle;
    compress_parent <= f2_walk ? f2_handle : cache_root;
  end

  assign compress_room = room > g_need;
  assign compress_valid = grow_phase & compress_want & compress_room;

  // F0 issue
  // A walk step reads from a register, one cycle after F2, to keep F2's decisions off the read address. Younger
  // finds keep issuing around the step's read.
  assign normal_issue = grow_phase & !walk_pending & !walk_block & (fifo_issue != fifo_write);
  assign find_rd_handle = walk_pending ? walk_node : fifo_handle[fifo_issue[2:0]];
  assign find_rd_valid = walk_pending | normal_issue;

  always_ff @(posedge clk) begin
    if (vertex_valid) begin
      fifo_handle[fifo_write[2:0]] <= vertex_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !grow_phase) begin
      fifo_write <= '0;
      fifo_issue <= '0;
      fifo_done <= '0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      walking <= 1'b0;
      walk_pending <= 1'b0;
      walk_block <= 1'b0;
    end else begin
      if (vertex_valid) begin
        fifo_write <= fifo_write + 4'd1;
      end
      fifo_done <= fifo_done + 4'(found_count);

      if (follow_miss) begin
        fifo_issue <= fifo_done + 4'd1 + 4'(follow_count);
      end else if (normal_issue && find_rd_grant) begin
        fifo_issue <= fifo_issue + 4'd1;
      end

      if (walk_start) begin
        walking <= 1'b1;
      end else if (walk_done) begin
        walking <= 1'b0;
      end

      if (follow_miss) begin
        walk_block <= 1'b1;
      end else if (walk_done) begin
        walk_block <= 1'b0;
      end

      if (step_now) begin
        walk_pending <= 1'b1;
      end else if (find_rd_grant) begin
        walk_pending <= 1'b0;
      end

      f1_valid <= find_rd_valid & find_rd_grant & (walk_pending | !follow_miss);
      f2_valid <= f1_valid & (f1_walk | !follow_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      walk_node <= f2_parent;
    end
    if (walk_start) begin
      walk_vertex <= f2_handle;
      walk_parent <= f2_parent;
    end
    f1_walk <= walk_pending;
    f1_handle <= find_rd_handle;
    f2_walk <= f1_walk;
  end

  logic f2_clk;
  ufd_clock_gate u_gate_f2 (.clk(clk), .enable(f1_valid | rst), .test_enable(scan_en), .gated_clk(f2_clk));

  always_ff @(posedge f2_clk) begin
    f2_handle <= f1_handle;
    f2_parent <= find_rd_data[9:0];
    f2_parity <= find_rd_data[PARITY_BIT];
    f2_boundary <= find_rd_data[BOUNDARY_BIT];
  end

  // ---------------------------------------------------------------------------------------------------------------
  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;  // a gate-level start has random state until the first reset

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin : check_window
    int allocations;
    logic [5:0] owners;
    allocations = 0;
    for (int e = 0; e < DEPTH; e++) begin
      allocations = allocations + int'(allocated[e]);
    end
    if (rst) reset_seen <= 1'b1;

    // The state is arbitrary while scan_en is high, and the core reset is applied before it falls.
    if (reset_seen && !rst && !scan_en) begin
      assert (allocations <= int'(room)) else $error("window over-full");
      assert ((offered_any & entry_valid) == '0) else $error("offered entry in use");
      for (int e = 0; e < DEPTH; e++) begin
        owners = {allocate_candidate[e], allocate_g[e]};
        assert ((owners & (owners - 6'd1)) == '0) else $error("window entry allocated twice");
        for (int f = e + 1; f < DEPTH; f++) begin
          assert (!(entry_valid[e] && entry_valid[f] && entry_handle[e] == entry_handle[f]))
            else $error("two window entries for one handle");
        end
      end
    end
  end
`endif

endmodule
