// Syndrome link slave that writes and pushes the defects of a window.
module ufd_loader
  import ufd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // SYNDROME LINK
  input  logic                                syn_valid,
  output logic                                syn_ready,
  input  logic                                syn_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINK_W-1:0]                   syn_data,         // bits 127:125 ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // CONTROL
  input  logic                                load_enable,
  output logic                                load_started,
  output logic                                load_done,
  output logic [ROUND_W-1:0]                  load_rounds,
  output logic [10:0]                         load_defects,
  output logic                                header_error,

  // BANK WRITES
  output logic [BANKS-1:0]                    wr_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   wr_addr,
  output logic [BANKS-1:0][RECORD_W-1:0]      wr_data,
  output logic [BANKS-1:0][RECORD_W-1:0]      wr_mask,

  // FIRST BOUNDARY LIST
  output logic                                load_push_valid,
  output logic [HANDLE_W-1:0]                 load_push_handle,
  input  logic                                load_push_ready
);

  localparam int BEAT_BITS = 2 * SITES;
  localparam int HALF_ROWS = 2 * ROWS;    // rows of both rounds of a beat, in scan order

  typedef enum logic [1:0] {
    IDLE,
    BEATS,
    DRAIN,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;

  logic                   accept;
  logic                   first_beat;
  logic [ROUND_W-1:0]     header_rounds;
  logic                   header_bad;
  logic [ROUND_W-1:0]     rounds_now;
  logic [3:0]             beat_index;
  logic [3:0]             index_now;
  logic                   lower_used;
  logic                   upper_used;
  logic                   beat_early_last;
  logic                   beat_extra;
  logic [BEAT_BITS-1:0]   beat_bits;

  logic [BEAT_BITS-1:0]   remaining;
  logic [BEAT_BITS-1:0]   remaining_next;
  logic                   remaining_next_empty;
  logic [ROUND_W-1:0]     beat_round;
  logic [BEAT_BITS-1:0]   lowest;
  logic [BEAT_BITS-1:0]   cleared;
  logic [HALF_ROWS-1:0]   row_any;          // half rows with a defect left
  logic [HALF_ROWS-1:0]   row_single;
  logic [HALF_ROWS-1:0]   beat_row_any;
  logic [HALF_ROWS-1:0]   row_first;
  logic [HALF_ROWS-1:0][COLUMNS-1:0] column_first;
  logic                   scan_valid;
  logic                   scan_upper;
  logic [3:0]             scan_row;
  logic [2:0]             scan_column;
  logic                   advance;
  logic                   remaining_load;
  logic                   remaining_gated_clk;

  logic                   decode_valid;
  logic [ROUND_W-1:0]     decode_round;
  logic [3:0]             decode_row;
  logic [2:0]             decode_column;
  logic [HANDLE_W-1:0]    decode_handle;

  logic                   push_valid;
  logic [HANDLE_W-1:0]    push_handle;
  logic [BANKS-1:0]       write_enable;

  logic                   pipeline_empty;

  // HEADER
  assign accept = syn_valid && syn_ready;
  assign first_beat = (state == IDLE);
  assign header_bad = (syn_data[124:120] == 5'd0) || (syn_data[124:120] > 5'(MAX_ROUNDS));

  always_comb begin
    if (syn_data[124:120] == 5'd0) begin
      header_rounds = 5'd1;
    end else if (syn_data[124:120] > 5'(MAX_ROUNDS)) begin
      header_rounds = 5'(MAX_ROUNDS);
    end else begin
      header_rounds = syn_data[124:120];
    end
  end

  assign rounds_now = first_beat ? header_rounds : load_rounds;
  assign index_now = first_beat ? 4'd0 : beat_index;

  // BEAT MASK
  // Beat k holds rounds 2k and 2k + 1, so its halves are used while k < ceil(R / 2) and k < floor(R / 2).
  assign lower_used = (5'(index_now) < ((rounds_now + 5'd1) >> 1));
  assign upper_used = (5'(index_now) < (rounds_now >> 1));
  assign beat_extra = !lower_used;
  assign beat_early_last = syn_last && (5'(index_now) + 5'd1 < ((rounds_now + 5'd1) >> 1));
  assign beat_bits = {syn_data[BEAT_BITS-1:SITES] & {SITES{upper_used}}, syn_data[SITES-1:0] & {SITES{lower_used}}};

  // WINDOW STATE
  assign pipeline_empty = (remaining == '0) && !decode_valid && !push_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = syn_last ? DRAIN : BEATS;
        end
      end
      BEATS: begin
        if (accept && syn_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!load_enable) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RELEASE;
      syn_ready <= 1'b0;
      load_started <= 1'b0;
      load_done <= 1'b0;
      header_error <= 1'b0;
      load_rounds <= 5'd1;
      beat_index <= 4'd0;
      load_defects <= 11'd0;
    end else begin
      state <= state_next;
      syn_ready <= load_enable && (state_next == IDLE || state_next == BEATS) && remaining_next_empty;
      load_started <= accept && first_beat;
      load_done <= (state == DRAIN) && pipeline_empty;
      header_error <= accept && ((first_beat && header_bad) || beat_early_last || beat_extra);
      if (accept && first_beat) begin
        load_rounds <= header_rounds;
      end
      if (accept) begin
        beat_index <= (index_now == 4'd9) ? 4'd9 : index_now + 4'd1;
      end
      if (accept && first_beat) begin
        load_defects <= 11'd0;
      end else if (advance && decode_valid) begin
        load_defects <= load_defects + 11'd1;
      end
    end
  end

  // DEFECT SCAN
  // The scan finds the first half row (five sites of one round) with a defect and then the first defect in it,
  // which keeps the search shallower than a priority encoder over all 120 bits.
  function automatic logic [HALF_ROWS-1:0] earlier_rows_set(input logic [HALF_ROWS-1:0] rows);
    logic [HALF_ROWS-1:0] prefix;
    prefix = rows << 1;
    for (int span = 1; span < HALF_ROWS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // At most one bit set, by a pairwise tree, so that the next ready does not wait for the scan.
  function automatic logic single_or_none(input logic [BEAT_BITS-1:0] bits);
    logic [127:0] any;
    logic [127:0] many;
    any = 128'(bits);
    many = '0;
    for (int span = 1; span < 128; span = span * 2) begin
      for (int i = 0; i + span < 128; i = i + 2 * span) begin
        many[i] = many[i] | many[i+span] | (any[i] & any[i+span]);
        any[i] = any[i] | any[i+span];
      end
    end
    return !many[0];
  endfunction

  always_comb begin
    for (int r = 0; r < HALF_ROWS; r++) begin
      row_single[r] = (remaining[COLUMNS*r +: COLUMNS] & (remaining[COLUMNS*r +: COLUMNS] - 5'd1)) == '0;
      beat_row_any[r] = (beat_bits[COLUMNS*r +: COLUMNS] != '0);
      for (int c = 0; c < COLUMNS; c++) begin
        column_first[r][c] = remaining[COLUMNS*r + c];
        for (int earlier = 0; earlier < c; earlier++) begin
          column_first[r][c] = column_first[r][c] && !remaining[COLUMNS*r + earlier];
        end
      end
    end
  end

  assign row_first = row_any & ~earlier_rows_set(row_any);

  always_comb begin
    scan_row = '0;
    scan_column = '0;
    for (int r = 0; r < HALF_ROWS; r++) begin
      if (row_first[r]) begin
        scan_row = scan_row | 4'(r % ROWS);
      end
      for (int c = 0; c < COLUMNS; c++) begin
        lowest[COLUMNS*r + c] = row_first[r] && column_first[r][c];
        if (row_first[r] && column_first[r][c]) begin
          scan_column = scan_column | 3'(c);
        end
      end
    end
  end

  assign cleared = remaining & ~lowest;
  assign scan_valid = (row_any != '0);

  // The rows that still hold a defect are kept in a register of their own, which takes the row test off the
  // scan's critical path.
  always_ff @(posedge remaining_gated_clk) begin
    if (rst) begin
      row_any <= '0;
    end else if (accept) begin
      row_any <= beat_row_any;
    end else begin
      row_any <= row_any & ~(row_first & row_single);
    end
  end
  assign scan_upper = (row_first[HALF_ROWS-1:ROWS] != '0);

  assign advance = !push_valid || load_push_ready;

  always_comb begin
    if (accept) begin
      remaining_next_empty = (beat_bits == '0);
    end else if (advance) begin
      remaining_next_empty = single_or_none(remaining);
    end else begin
      remaining_next_empty = !scan_valid;
    end
  end

  always_comb begin
    if (accept) begin
      remaining_next = beat_bits;
    end else if (advance) begin
      remaining_next = cleared;
    end else begin
      remaining_next = remaining;
    end
  end

  assign remaining_load = accept || (advance && scan_valid) || rst;

  ufd_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_load),
    .test_enable (scan_en),
    .gated_clk   (remaining_gated_clk)
  );

  always_ff @(posedge remaining_gated_clk) begin
    if (rst) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_round <= {index_now, 1'b0};
    end
  end

  // HANDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      decode_round <= beat_round + 5'(scan_upper);
      decode_row <= scan_row;
      decode_column <= scan_column;
    end
  end

  ufd_bank_hash u_hash (
    .round  (decode_round),
    .row    (decode_row),
    .column (decode_column),
    .handle (decode_handle)
  );

  // WRITE AND PUSH
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      write_enable <= '0;
    end else begin
      if (advance) begin
        push_valid <= decode_valid;
      end
      write_enable <= '0;
      if (advance && decode_valid) begin
        write_enable[decode_handle[HANDLE_W-1:BANK_ADDR_W]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      push_handle <= decode_handle;
    end
  end

  assign load_push_valid = push_valid;
  assign load_push_handle = push_handle;
  assign wr_en = write_enable;

  // Every bank sees the same address and record, and only the enable selects the bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_addr[b] = push_handle[BANK_ADDR_W-1:0];
      wr_data[b] = '0;
      wr_data[b][PARENT_LSB +: HANDLE_W] = push_handle;
      wr_data[b][SIZE_LSB +: SIZE_W] = 11'd1;
      wr_data[b][PARITY_BIT] = 1'b1;
      wr_mask[b] = '1;
    end
  end

endmodule
