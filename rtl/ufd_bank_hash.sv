// Maps a vertex (round, row, column) to its record handle {bank, address}.
module ufd_bank_hash
  import ufd_pkg::*;
(
  input  logic [ROUND_W-1:0]    round,
  input  logic [3:0]            row,
  input  logic [2:0]            column,
  output logic [HANDLE_W-1:0]   handle
);

  // RANK TABLE FOR ROUND 16
  // Indexed by {row, column}; entry = sites of lower number that share the bank of round 0.
  function automatic logic [3*128-1:0] rank16_table();
    logic [3*128-1:0] table_bits;
    int count;
    table_bits = '0;
    for (int a = 0; a < ROWS; a++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        count = 0;
        for (int s = 0; s < a * COLUMNS + c; s++) begin
          if (((s / COLUMNS) + 3 * (s % COLUMNS)) % 8 == (a + 3 * c) % 8) begin
            count++;
          end
        end
        table_bits[3*(a*8+c) +: 3] = 3'(count);
      end
    end
    return table_bits;
  endfunction

  localparam logic [3*128-1:0] RANK16 = rank16_table();

  logic [6:0] site;
  logic [2:0] rank;
  logic [2:0] bank;
  logic [BANK_ADDR_W-1:0] address;

  // BANK
  assign bank = 3'(row) + 3'(column) + {column[1:0], 1'b0} + 3'(round) + {round[1:0], 1'b0};

  // ADDRESS
  assign site = 7'(row) * 7'd5 + 7'(column);
  assign rank = RANK16[3*{row, column} +: 3];

  always_comb begin
    if (round[4]) begin
      address = 7'd120 + 7'(rank);
    end else if (round[3]) begin
      address = site + 7'd60;
    end else begin
      address = site;
    end
  end

  assign handle = {bank, address};

endmodule
