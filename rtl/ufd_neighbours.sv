// Owned edges, owners and their handles for one vertex of the decoding graph.
module ufd_neighbours
  import ufd_pkg::*;
(
  input  logic [ROUND_W-1:0]       round,
  input  logic [3:0]               row,
  input  logic [2:0]               column,
  input  logic [ROUND_W-1:0]       rounds,          // window rounds R
  output logic [2:0][HANDLE_W-1:0] edge_handle,     // far end of e0, e1, e2
  output logic [2:0]               edge_present,
  output logic [1:0]               edge_boundary,   // e0, e1 are boundary edges
  output logic [2:0][HANDLE_W-1:0] owner_handle,    // m0, m1, m2
  output logic [2:0]               owner_present
);

  logic odd;
  logic last_row;
  logic first_row;
  logic left;
  logic right;
  logic [3:0] row_down;
  logic [3:0] row_up;
  logic [2:0] column_plus;
  logic [2:0] column_minus;
  logic [1:0][2:0] edge_column;
  logic [1:0][2:0] owner_column;

  assign odd = row[0];
  assign last_row = row == 4'd11;
  assign first_row = row == 4'd0;
  assign left = column == 3'd0;
  assign right = column == 3'd4;
  assign row_down = row + 4'd1;
  assign row_up = row - 4'd1;
  assign column_plus = column + 3'd1;
  assign column_minus = column - 3'd1;

  // OWNED EDGES
  assign edge_column[0] = odd ? column_minus : column;
  assign edge_column[1] = odd ? column : column_plus;
  assign edge_boundary[0] = odd & left;
  assign edge_boundary[1] = !odd & right;
  assign edge_present[0] = !(odd & last_row & !left);
  assign edge_present[1] = !(odd & last_row);
  assign edge_present[2] = round != rounds - 5'd1;

  ufd_bank_hash u_hash_e0 (.round(round), .row(row_down), .column(edge_column[0]), .handle(edge_handle[0]));
  ufd_bank_hash u_hash_e1 (.round(round), .row(row_down), .column(edge_column[1]), .handle(edge_handle[1]));
  ufd_bank_hash u_hash_e2 (.round(round + 5'd1), .row(row), .column(column), .handle(edge_handle[2]));

  // OWNERS
  assign owner_column[0] = odd ? column : column_plus;
  assign owner_column[1] = odd ? column_minus : column;
  assign owner_present[0] = !first_row & !(!odd & right);
  assign owner_present[1] = !first_row & !(odd & left);
  assign owner_present[2] = round != 5'd0;

  ufd_bank_hash u_hash_m0 (.round(round), .row(row_up), .column(owner_column[0]), .handle(owner_handle[0]));
  ufd_bank_hash u_hash_m1 (.round(round), .row(row_up), .column(owner_column[1]), .handle(owner_handle[1]));
  ufd_bank_hash u_hash_m2 (.round(round - 5'd1), .row(row), .column(column), .handle(owner_handle[2]));

endmodule
