// Current and next boundary lists, three handles to a word, in the two list macros.
module ufd_boundary_queue
  import ufd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // CONTROL
  input  logic                             window_start,
  input  logic                             read_start,
  input  logic                             flush,
  input  logic                             swap,
  output logic                             scan_round,
  output logic                             overflow,

  // PUSHES
  input  logic                             load_push_valid,
  input  logic [HANDLE_W-1:0]              load_push_handle,
  output logic                             load_push_ready,
  input  logic [1:0]                       push_count,
  input  logic [2:0][HANDLE_W-1:0]         push_handle,

  // CURRENT LIST
  output logic                             list_valid,
  output logic [HANDLE_W-1:0]              list_handle,
  output logic                             list_end,
  input  logic                             list_ready,

  // LIST MACROS
  output logic [1:0]                       list_en,
  output logic [1:0]                       list_we,
  output logic [1:0][LIST_ADDR_W-1:0]      list_addr,
  output logic [1:0][LIST_W-1:0]           list_wdata,
  input  logic [1:0][LIST_W-1:0]           list_rdata
);

  logic current;
  logic [9:0] current_length;
  logic [9:0] next_length;
  logic [LIST_ADDR_W-1:0] next_word;
  logic next_overflow;

  assign load_push_ready = 1'b1;

  // ---------------------------------------------------------------------------------------------------------------
  // PACKER FOR THE NEXT LIST
  logic [1:0] incoming_count;
  logic [2:0][HANDLE_W-1:0] incoming;
  logic [1:0] held_count;
  logic [1:0][HANDLE_W-1:0] held;
  logic [1:0] accepted;
  logic [9:0] room;
  logic [4:0][HANDLE_W-1:0] gathered;
  logic [2:0] gathered_count;
  logic write_full;
  logic write_partial;

  always_comb begin
    if (load_push_valid) begin
      incoming_count = 2'd1;
      incoming = {20'b0, load_push_handle};
    end else begin
      incoming_count = push_count;
      incoming = push_handle;
    end
  end

  // Pushes past the list capacity are dropped and force a scan round.
  assign room = 10'(LIST_CAPACITY) - next_length;
  assign accepted = (10'(incoming_count) > room) ? room[1:0] : incoming_count;
  assign overflow = 10'(incoming_count) > room;

  always_comb begin
    gathered = '0;
    gathered[1:0] = held;
    for (int i = 0; i < 3; i++) begin
      gathered[3'(held_count) + 3'(i)] = incoming[i];
    end
    gathered_count = 3'(held_count) + 3'(accepted);
  end

  assign write_full = gathered_count >= 3'd3;
  assign write_partial = flush & (held_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || window_start || swap) begin
      held_count <= '0;
    end else if (write_full) begin
      held_count <= 2'(gathered_count - 3'd3);
    end else if (!write_partial) begin
      held_count <= 2'(gathered_count);
    end else begin
      held_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_full) begin
      held <= gathered[4:3];
    end else begin
      held <= gathered[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || window_start) begin
      current <= 1'b0;
      current_length <= '0;
      next_length <= '0;
      next_word <= '0;
      next_overflow <= 1'b0;
      scan_round <= 1'b0;
    end else if (swap) begin
      current <= !current;
      current_length <= next_length;
      next_length <= '0;
      next_word <= '0;
      next_overflow <= 1'b0;
      scan_round <= next_overflow;
    end else begin
      next_length <= next_length + 10'(accepted);
      if (write_full) begin
        next_word <= next_word + 8'd1;
      end
      if (overflow) begin
        next_overflow <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // READER FOR THE CURRENT LIST
  // The macro output holds the last word read, so it serves as the read buffer.
  logic [LIST_ADDR_W-1:0] read_word;
  logic [9:0] read_left;
  logic [1:0] word_left;
  logic [1:0] word_position;
  logic read_issue;
  logic take;
  logic [LIST_W-1:0] current_word;

  assign current_word = list_rdata[current];
  assign list_valid = word_left != 2'd0;
  assign list_handle = current_word[HANDLE_W*word_position +: HANDLE_W];
  assign take = list_valid & list_ready;
  assign list_end = (read_left == '0) & (word_left == 2'd0);
  assign read_issue = (read_left != '0) & ((word_left == 2'd0) | ((word_left == 2'd1) & take));

  always_ff @(posedge clk) begin
    if (rst || read_start) begin
      read_word <= '0;
      read_left <= read_start ? current_length : '0;
      word_left <= '0;
      word_position <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 8'd1;
        read_left <= (read_left > 10'd3) ? read_left - 10'd3 : '0;
        word_left <= (read_left > 10'd3) ? 2'd3 : 2'(read_left);
        word_position <= '0;
      end else if (take) begin
        word_left <= word_left - 2'd1;
        word_position <= word_position + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // MACRO PORTS
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == current) begin
        list_en[m] = read_issue;
        list_we[m] = 1'b0;
        list_addr[m] = read_word;
        list_wdata[m] = '0;
      end else begin
        list_en[m] = write_full | write_partial;
        list_we[m] = 1'b1;
        list_addr[m] = next_word;
        list_wdata[m] = {2'b0, gathered[2], gathered[1], gathered[0]};
      end
    end
  end

endmodule
