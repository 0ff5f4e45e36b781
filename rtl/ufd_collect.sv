// Sends the engines' maps on the grown-edge link in window order.
module ufd_collect
  import ufd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ORDER QUEUE
  input  logic                              push_valid,
  input  logic [2:0]                        push_engine,
  output logic                              pop_valid,
  output logic [2:0]                        pop_engine,

  // ENGINE MAPS
  input  logic [ENGINES-1:0]                engine_valid,
  output logic [ENGINES-1:0]                engine_ready,
  input  logic [ENGINES-1:0]                engine_last,
  input  logic [ENGINES-1:0][LINK_W-1:0]    engine_data,

  // GROWN-EDGE BEATS
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_last,
  output logic [LINK_W-1:0]                 out_data,
  input  logic                              map_sent,         // last beat of a map taken on the pins

  // COUNTER
  output logic [15:0]                       windows_out_gray
);

  logic [ENGINES-1:0][2:0]  order;
  logic [3:0]               count;
  logic [ENGINES-1:0][2:0]  order_next;
  logic [3:0]               count_next;
  logic [ENGINES-1:0]       head;
  logic                     pop;
  logic [3:0]               count_after_pop;
  logic                     count_gated_clk;
  logic [15:0]              windows_out;


  // ORDER QUEUE
  // An engine leaves the queue only when its last beat has left the grown-edge port, so that no more windows are
  // in the subsystem than engines. The head is kept one-hot because it selects 129 bits of link data.
  assign pop = map_sent;
  assign count_after_pop = pop ? count - 4'd1 : count;

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      if (push_valid && count_after_pop == 4'(i)) begin
        order_next[i] = push_engine;
      end else if (pop && i < ENGINES - 1) begin
        order_next[i] = order[i+1];
      end else begin
        order_next[i] = order[i];
      end
    end
  end

  assign count_next = count_after_pop + 4'(push_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head <= '0;
    end else begin
      count <= count_next;
      head <= (count_next == 4'd0) ? '0 : ENGINES'(1) << order_next[0];
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  // LINK SELECT
  always_comb begin
    out_valid = 1'b0;
    out_last = 1'b0;
    out_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (head[e]) begin
        out_valid = out_valid | engine_valid[e];
        out_last = out_last | engine_last[e];
        out_data = out_data | engine_data[e];
      end
    end
  end

  assign engine_ready = head & {ENGINES{out_ready}};

  // COMPLETION AND WINDOWS_OUT
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= pop;
    end
  end

  ufd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pop || rst),
    .test_enable (scan_en),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (rst) begin
      windows_out <= '0;
      windows_out_gray <= '0;
    end else begin
      windows_out <= windows_out + 16'd1;
      windows_out_gray <= (windows_out + 16'd1) ^ ((windows_out + 16'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pop_engine <= order[0];
    end
  end

endmodule
