// Weighted union of the clusters joined by fused edges, committed in request order.
module ufd_union
  import ufd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             merge_start,

  // ACTIVE CLUSTERS
  input  logic                             load_done,
  input  logic [10:0]                      load_defects,
  output logic                             active_any,

  // REQUESTS
  input  logic                             request_push,
  input  logic [5:0]                       request_valid,
  input  logic [HANDLE_W-1:0]              request_x,
  input  logic [5:0][HANDLE_W-1:0]         request_y,
  input  logic [5:0]                       request_boundary,
  output logic                             request_room,
  output logic                             idle,

  // RECORD READS (x, y)
  output logic [1:0]                       rd_valid,
  output logic [1:0][HANDLE_W-1:0]         rd_handle,
  input  logic [1:0]                       rd_grant,
  input  logic [1:0][RECORD_W-1:0]         rd_data,

  // WINDOW
  output logic [1:0][HANDLE_W-1:0]         root_handle,
  input  logic [2:0]                       room,
  output logic [1:0]                       need,
  output logic [1:0]                       want,
  output logic                             p_valid,
  output logic                             p_select,
  output logic [HANDLE_W-1:0]              p_parent,
  output logic                             s_valid,
  output logic                             s_select,
  output logic [22:10]                     s_fields
);

  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic                 boundary;
    logic                 parity;
    logic [SIZE_W-1:0]    size;
  } root_t;

  typedef struct packed {
    logic [HANDLE_W-1:0]  x;
    logic [HANDLE_W-1:0]  y;
    logic                 to_boundary;
    logic                 x_result;         // x's root is the previous commit's winner
    logic                 x_known;
    logic                 y_known;
    root_t                x_root;
    root_t                y_root;
  } step_t;

  // ---------------------------------------------------------------------------------------------------------------
  // REQUEST QUEUE
  logic [QUEUE_DEPTH-1:0][HANDLE_W-1:0] queue_x;
  logic [QUEUE_DEPTH-1:0][HANDLE_W-1:0] queue_y;
  logic [QUEUE_DEPTH-1:0] queue_boundary;
  logic [3:0] queue_tail;
  logic [3:0] queue_issue;
  logic [3:0] queue_head;
  logic [3:0] queue_used;
  logic [5:0][2:0] request_slot;
  logic [2:0] request_total;

  assign queue_used = queue_tail - queue_head;
  assign request_room = queue_used <= 4'(QUEUE_DEPTH - 6);
  assign idle = queue_tail == queue_head;

  always_comb begin
    request_total = '0;
    for (int i = 0; i < 6; i++) begin
      request_slot[i] = queue_tail[2:0] + request_total;
      request_total = request_total + 3'(request_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (request_push && request_valid[i]) begin
        queue_x[request_slot[i]] <= request_x;
        queue_y[request_slot[i]] <= request_y[i];
        queue_boundary[request_slot[i]] <= request_boundary[i];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // U0 ISSUE
  logic retry_valid;
  step_t retry;
  step_t fresh;
  step_t u0;
  logic u0_valid;
  logic fresh_valid;
  logic previous_valid;
  logic [HANDLE_W-1:0] previous_x;
  logic need_x;
  logic need_y;
  logic read_same;
  logic read_x;
  logic read_y;
  logic u0_fire;
  logic squash;

  assign fresh_valid = queue_issue != queue_tail;
  always_comb begin
    fresh.x = queue_x[queue_issue[2:0]];
    fresh.y = queue_y[queue_issue[2:0]];
    fresh.to_boundary = queue_boundary[queue_issue[2:0]];
    fresh.x_result = previous_valid & (fresh.x == previous_x);
    fresh.x_known = fresh.x_result;
    fresh.y_known = fresh.to_boundary;
    fresh.x_root = '0;
    fresh.y_root = '0;
  end

  assign u0 = retry_valid ? retry : fresh;
  assign u0_valid = retry_valid | fresh_valid;

  // Two reads in one bank cannot issue together, so y waits for a later pass.
  assign need_x = !u0.x_known;
  assign need_y = !u0.y_known;
  assign read_same = need_x & need_y & (u0.x == u0.y);
  assign read_x = need_x;
  assign read_y = need_y & !read_same & !(need_x & (u0.x[HANDLE_W-1 -: 3] == u0.y[HANDLE_W-1 -: 3]));

  assign rd_valid[0] = u0_valid & read_x;
  assign rd_valid[1] = u0_valid & read_y;
  assign rd_handle[0] = u0.x;
  assign rd_handle[1] = u0.y;
  assign u0_fire = u0_valid & (!read_x | rd_grant[0]) & (!read_y | rd_grant[1]) & !squash;

  // ---------------------------------------------------------------------------------------------------------------
  // U1 AND U2
  logic u1_valid;
  step_t u1;
  logic u1_read_x;
  logic u1_read_y;
  logic u1_same;
  logic u2_valid;
  step_t u2;
  logic u2_read_x;
  logic u2_read_y;
  logic u2_same;
  logic [HANDLE_W-1:0] u2_x_parent;
  root_t u2_x_record;
  logic [HANDLE_W-1:0] u2_y_parent;
  root_t u2_y_record;
  logic u2_clk;

  always_ff @(posedge clk) begin
    if (rst || merge_start) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      u1_valid <= u0_fire;
      if (hold) begin
        u2_valid <= 1'b1;
      end else begin
        u2_valid <= u1_valid & !repass;
      end
    end
  end

  always_ff @(posedge clk) begin
    u1 <= u0;
    u1_read_x <= read_x;
    u1_read_y <= read_y;
    u1_same <= read_same;
  end

  ufd_clock_gate u_gate_u2 (.clk(clk), .enable((u1_valid & !squash) | rst), .test_enable(scan_en), .gated_clk(u2_clk));

  always_ff @(posedge u2_clk) begin
    u2 <= u1;
    u2_read_x <= u1_read_x;
    u2_read_y <= u1_read_y;
    u2_same <= u1_same;
    u2_x_parent <= rd_data[0][9:0];
    u2_x_record <= rd_data[0][22:10];
    u2_y_parent <= u1_same ? rd_data[0][9:0] : rd_data[1][9:0];
    u2_y_record <= u1_same ? rd_data[0][22:10] : rd_data[1][22:10];
  end

  // ---------------------------------------------------------------------------------------------------------------
  // U2 COMMIT
  logic [HANDLE_W-1:0] result_handle;
  root_t result_root;
  logic x_root_now;
  logic y_root_now;
  logic [HANDLE_W-1:0] x_handle;
  logic [HANDLE_W-1:0] y_handle;
  root_t x_fields;
  root_t y_fields;
  logic ready;
  logic same_root;
  logic write_boundary;
  logic [1:0] write_root;
  logic commit;
  logic repass;
  logic hold;
  logic x_wins;
  logic [HANDLE_W-1:0] winner;
  root_t merged;
  step_t retry_next;

  always_comb begin
    x_handle = u2.x;
    x_fields = u2.x_root;
    x_root_now = 1'b1;
    if (u2.x_result) begin
      x_handle = result_handle;
      x_fields = result_root;
    end else if (!u2.x_known) begin
      x_fields = u2_x_record;
      x_root_now = u2_read_x & (u2_x_parent == u2.x);
    end
    y_handle = u2.y;
    y_fields = u2.y_root;
    y_root_now = 1'b1;
    if (!u2.y_known) begin
      y_fields = u2_y_record;
      y_root_now = (u2_read_y | u2_same) & (u2_y_parent == u2.y);
    end
  end

  assign ready = u2_valid & x_root_now & y_root_now;
  assign same_root = !u2.to_boundary & (x_handle == y_handle);
  assign write_boundary = u2.to_boundary & !x_fields.boundary;
  assign write_root[0] = write_boundary | (!u2.to_boundary & !same_root);
  assign write_root[1] = !u2.to_boundary & !same_root;
  assign root_handle[0] = x_handle;
  assign root_handle[1] = y_handle;
  assign want = {2{ready}} & write_root;
  assign need = 2'(want[0]) + 2'(want[1]);

  // A commit without room in the window waits in U2 like a step that found a non-root. Each root written counts as
  // a new entry.
  assign commit = ready & (room >= 3'(need));
  assign repass = u2_valid & !ready;
  assign hold = ready & !commit;
  assign squash = (u2_valid & !commit);

  assign x_wins = (x_fields.size > y_fields.size) | ((x_fields.size == y_fields.size) & (x_handle < y_handle));
  assign winner = x_wins ? x_handle : y_handle;

  always_comb begin
    if (u2.to_boundary) begin
      merged = x_fields;
      merged.boundary = 1'b1;
    end else begin
      merged.size = x_fields.size + y_fields.size;
      merged.parity = x_fields.parity ^ y_fields.parity;
      merged.boundary = x_fields.boundary | y_fields.boundary;
    end
  end

  assign p_valid = commit & write_root[1];
  assign p_select = x_wins;
  assign p_parent = winner;
  assign s_valid = commit & write_root[0];
  assign s_select = !u2.to_boundary & !x_wins;
  assign s_fields = merged;

  // Result register
  always_ff @(posedge clk) begin
    if (commit) begin
      if (u2.to_boundary || same_root) begin
        result_handle <= x_handle;
        result_root <= u2.to_boundary ? merged : x_fields;
      end else begin
        result_handle <= winner;
        result_root <= merged;
      end
    end
  end

  // Next pass of a step that found a non-root
  always_comb begin
    retry_next = u2;
    if (!u2.x_result && !u2.x_known) begin
      if (x_root_now) begin
        retry_next.x_known = 1'b1;
        retry_next.x_root = u2_x_record;
      end else if (u2_read_x) begin
        retry_next.x = u2_x_parent;
      end
    end
    if (!u2.y_known && (u2_read_y || u2_same)) begin
      if (y_root_now) begin
        retry_next.y_known = 1'b1;
        retry_next.y_root = u2_y_record;
      end else begin
        retry_next.y = u2_y_parent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || merge_start) begin
      retry_valid <= 1'b0;
    end else if (repass) begin
      retry_valid <= 1'b1;
    end else if (u0_fire) begin
      retry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (repass) begin
      retry <= retry_next;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || merge_start) begin
      queue_tail <= '0;
      queue_issue <= '0;
      queue_head <= '0;
      previous_valid <= 1'b0;
    end else begin
      if (request_push) begin
        queue_tail <= queue_tail + 4'(request_total);
      end
      if (commit) begin
        queue_head <= queue_head + 4'd1;
      end
      if (squash) begin
        queue_issue <= queue_head + 4'd1;
        previous_valid <= 1'b1;
      end else if (u0_fire && !retry_valid) begin
        queue_issue <= queue_issue + 4'd1;
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (squash) begin
      previous_x <= queue_x[queue_head[2:0]];
    end else if (u0_fire && !retry_valid) begin
      previous_x <= fresh.x;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // ACTIVE-CLUSTER COUNTER
  logic [10:0] active_count;
  logic x_active;
  logic y_active;
  logic merged_active;

  assign x_active = x_fields.parity & !x_fields.boundary;
  assign y_active = !u2.to_boundary & y_fields.parity & !y_fields.boundary;
  assign merged_active = merged.parity & !merged.boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_count <= '0;
    end else if (load_done) begin
      active_count <= load_defects;
    end else if (commit && !same_root) begin
      active_count <= active_count + 11'(merged_active) - 11'(x_active) - 11'(y_active);
    end
  end

  assign active_any = active_count != '0;

endmodule
