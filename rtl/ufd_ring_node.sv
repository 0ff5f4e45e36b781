// Register ring node that serves requests addressed to it and forwards every other word.
module ufd_ring_node
  import ufd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // RING
  input  logic                in_valid,
  input  logic [RING_W-1:0]   in_data,
  output logic                out_valid,
  output logic [RING_W-1:0]   out_data,

  // REGISTER ACCESS
  output logic                access_valid,
  output logic                access_write,
  output logic [3:0]          access_register,
  output logic [15:0]         access_data,
  input  logic [15:0]         read_data,
  input  logic                writable
);

  logic        request;
  logic [3:0]  hops;
  logic [15:0] response_data;

  // DECODE
  assign request = in_valid && !in_data[30];
  assign hops = in_data[29:26];
  assign access_valid = request && (hops == 4'd0);
  assign access_write = in_data[31];
  assign access_register = in_data[25:22];
  assign access_data = in_data[15:0];

  // A write to a read-only register answers zero.
  always_comb begin
    if (!access_write) begin
      response_data = read_data;
    end else if (writable) begin
      response_data = access_data;
    end else begin
      response_data = '0;
    end
  end

  // FORWARD
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      out_data <= {access_write, 1'b1, 4'd0, access_register, 6'd0, response_data};
    end else if (request) begin
      out_data <= {in_data[31:30], hops - 4'd1, in_data[25:0]};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
