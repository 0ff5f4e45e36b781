// Grants the record banks' read ports in fixed priority and returns the data to each requester.
module ufd_crossbar
  import ufd_pkg::*;
#(
  parameter int PORTS = 6,                              // requesters, highest priority first
  parameter int LEAD = 4
) (
  input  logic                                clk,
  input  logic                                lead,         // port LEAD ahead of every other port

  // BULK ACCESS
  input  logic                                bulk_select,
  input  logic [BANKS-1:0]                    bulk_rd_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   bulk_rd_addr,
  input  logic [BANKS-1:0]                    bulk_wr_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   bulk_wr_addr,
  input  logic [BANKS-1:0][RECORD_W-1:0]      bulk_wr_data,
  input  logic [BANKS-1:0][RECORD_W-1:0]      bulk_wr_mask,

  // REQUESTERS
  input  logic [PORTS-1:0]                    req_valid,
  input  logic [PORTS-1:0][HANDLE_W-1:0]      req_handle,
  output logic [PORTS-1:0]                    req_grant,
  output logic [PORTS-1:0][RECORD_W-1:0]      req_rd_data,

  // FORWARDING WINDOW DRAIN
  input  logic [BANKS-1:0]                    drain_wr_en,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]   drain_wr_addr,
  input  logic [BANKS-1:0][RECORD_W-1:0]      drain_wr_data,
  input  logic [BANKS-1:0][RECORD_W-1:0]      drain_wr_mask,

  // BANKS
  input  logic [BANKS-1:0][RECORD_W-1:0]      bank_rd_data,
  output logic [BANKS-1:0]                    bank_rd_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   bank_rd_addr,
  output logic [BANKS-1:0]                    bank_wr_en,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]   bank_wr_addr,
  output logic [BANKS-1:0][RECORD_W-1:0]      bank_wr_data,
  output logic [BANKS-1:0][RECORD_W-1:0]      bank_wr_mask
);

  logic [PORTS-1:0][2:0] req_bank;
  logic [PORTS-1:0][2:0] req_bank_q;
  logic [BANKS-1:0] port_rd_en;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] port_rd_addr;

  // ARBITRATION
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      req_bank[p] = req_handle[p][HANDLE_W-1 -: 3];
    end
    for (int p = 0; p < PORTS; p++) begin
      req_grant[p] = req_valid[p] & !bulk_select;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && req_valid[q] && req_bank[q] == req_bank[p]
            && (lead ? (q == LEAD || (q < p && p != LEAD)) : q < p)) begin
          req_grant[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      port_rd_en[b] = 1'b0;
      port_rd_addr[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (req_grant[p] && req_bank[p] == 3'(b)) begin
          port_rd_en[b] = 1'b1;
          port_rd_addr[b] = port_rd_addr[b] | req_handle[p][BANK_ADDR_W-1:0];
        end
      end
    end
  end

  // RETURN DATA
  always_ff @(posedge clk) begin
    req_bank_q <= req_bank;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      req_rd_data[p] = bank_rd_data[req_bank_q[p]];
    end
  end

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (bulk_select) begin
        bank_rd_en[b] = bulk_rd_en[b];
        bank_rd_addr[b] = bulk_rd_addr[b];
        bank_wr_en[b] = bulk_wr_en[b];
        bank_wr_addr[b] = bulk_wr_addr[b];
        bank_wr_data[b] = bulk_wr_data[b];
        bank_wr_mask[b] = bulk_wr_mask[b];
      end else begin
        bank_rd_en[b] = port_rd_en[b];
        bank_rd_addr[b] = port_rd_addr[b];
        bank_wr_en[b] = drain_wr_en[b];
        bank_wr_addr[b] = drain_wr_addr[b];
        bank_wr_data[b] = drain_wr_data[b];
        bank_wr_mask[b] = drain_wr_mask[b];
      end
    end
  end

endmodule
