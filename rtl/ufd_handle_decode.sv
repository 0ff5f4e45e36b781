// Recovers the round, row and column of a vertex from its record handle.
module ufd_handle_decode
  import ufd_pkg::*;
(
  input  logic [HANDLE_W-1:0] handle,
  output logic [ROUND_W-1:0]  round,
  output logic [3:0]          row,
  output logic [2:0]          column
);

  // SITE TABLES
  // Rounds below 16: address 60g + 5a + c gives {g, a, c}.
  function automatic logic [8*128-1:0] group_site_table();
    logic [8*128-1:0] table_bits;
    int s;
    table_bits = '0;
    for (int address = 0; address < 2 * SITES; address++) begin
      s = address % SITES;
      table_bits[8*address +: 8] = {1'(address / SITES), 4'(s / COLUMNS), 3'(s % COLUMNS)};
    end
    return table_bits;
  endfunction

  // Round 16: {bank, rank} gives {a, c}.
  function automatic logic [7*64-1:0] rank16_site_table();
    logic [7*64-1:0] table_bits;
    int count [8];
    int key;
    table_bits = '0;
    for (int b = 0; b < 8; b++) begin
      count[b] = 0;
    end
    for (int s = 0; s < SITES; s++) begin
      key = ((s / COLUMNS) + 3 * (s % COLUMNS)) % 8;
      table_bits[7*(key*8+count[key]) +: 7] = {4'(s / COLUMNS), 3'(s % COLUMNS)};
      count[key]++;
    end
    return table_bits;
  endfunction

  localparam logic [8*128-1:0] GROUP_SITE = group_site_table();
  localparam logic [7*64-1:0] RANK16_SITE = rank16_site_table();

  logic [2:0] bank;
  logic [6:0] address;
  logic [7:0] group_site;
  logic [6:0] rank16_site;
  logic last_round;
  logic [2:0] round_low;

  assign bank = handle[9:7];
  assign address = handle[6:0];
  assign group_site = GROUP_SITE[8*address +: 8];
  assign rank16_site = RANK16_SITE[7*{bank, address[2:0]} +: 7];
  assign last_round = address[6] & address[5] & address[4] & address[3];

  // ROW AND COLUMN
  always_comb begin
    if (last_round) begin
      row = rank16_site[6:3];
      column = rank16_site[2:0];
    end else begin
      row = group_site[6:3];
      column = group_site[2:0];
    end
  end

  // ROUND
  // bank = a + 3c + 3t (mod 8), and 3 is its own inverse mod 8.
  logic [2:0] offset;
  assign offset = bank - 3'(row) - 3'(column) - {column[1:0], 1'b0};
  assign round_low = offset + {offset[1:0], 1'b0};
  assign round = last_round ? 5'd16 : {1'b0, group_site[7], round_low};

endmodule
