// Assigns each syndrome window to a free engine in turn and routes its beats there.
module ufd_dispatch
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // CONFIGURATION AND ENGINE STATE
  input  logic [ENGINES-1:0]    mask_ring,        // DISPATCH_MASK, ring domain
  input  logic [ENGINES-1:0]    busy,
  output logic [ENGINES-1:0]    holding,

  // SYNDROME PORT INPUT
  input  logic                  port_accept,      // beat taken on the syndrome pins
  input  logic                  port_last,
  output logic                  port_enable,      // the port may raise syn_ready

  // SYNDROME BEATS
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_last,
  output logic [ENGINES-1:0]    engine_valid,
  input  logic [ENGINES-1:0]    engine_ready,

  // ORDER QUEUE
  output logic                  push_valid,
  output logic [2:0]            push_engine,
  input  logic                  pop_valid,
  input  logic [2:0]            pop_engine,

  // COUNTER
  output logic [15:0]           windows_in_gray
);

  logic [ENGINES-1:0]   mask;
  logic [ENGINES-1:0]   busy_q;
  logic                 engines_ready;
  logic [ENGINES-1:0]   candidate;
  logic                 chosen_found;
  logic [2:0]           chosen;
  logic [2:0]           last_chosen;
  logic                 window_open;
  logic                 window_open_next;
  logic                 first_accept;
  logic                 choosing;
  logic                 choosing_next;
  logic                 choose;
  logic                 pending;
  logic                 pending_next;
  logic [ENGINES-1:0]   pending_target;
  logic                 route_start;
  logic                 route_active;
  logic [ENGINES-1:0]   target;
  logic [ENGINES-1:0]   free_after;
  logic                 count_gated_clk;
  logic [15:0]          windows_in;

  // DISPATCH MASK
  ufd_sync #(.WIDTH(ENGINES), .RESET_VALUE('1)) u_mask_sync (
    .clk (clk),
    .rst (rst),
    .d   (mask_ring),
    .q   (mask)
  );

  // ENGINE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '1;
      engines_ready <= 1'b0;
    end else begin
      busy_q <= busy;
      engines_ready <= engines_ready || (busy_q == '0);
    end
  end

  // CHOICE
  // The engine is chosen in the cycle after the first beat is taken on the pins, with the mask of that time,
  // so a later mask write does not move a window that waits behind the tail of the one before.
  assign candidate = mask & ~holding & ~busy_q;

  always_comb begin
    chosen_found = 1'b0;
    chosen = last_chosen;
    for (int step = 1; step <= ENGINES; step++) begin
      if (!chosen_found && candidate[3'(last_chosen + 3'(step))]) begin
        chosen_found = 1'b1;
        chosen = 3'(last_chosen + 3'(step));
      end
    end
  end

  assign first_accept = port_accept && !window_open;
  assign window_open_next = port_accept ? !port_last : window_open;
  assign choose = choosing && chosen_found;
  assign choosing_next = first_accept || (choosing && !choose);
  assign route_start = pending && !route_active;
  assign pending_next = choose || (pending && !route_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      choosing <= 1'b0;
      pending <= 1'b0;
      route_active <= 1'b0;
      last_chosen <= 3'(ENGINES - 1);
      holding <= '0;
      push_valid <= 1'b0;
    end else begin
      window_open <= window_open_next;
      choosing <= choosing_next;
      pending <= pending_next;
      push_valid <= choose;
      if (route_start) begin
        route_active <= 1'b1;
      end else if (in_valid && in_ready && in_last) begin
        route_active <= 1'b0;
      end
      if (choose) begin
        last_chosen <= chosen;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (choose && chosen == 3'(e)) begin
          holding[e] <= 1'b1;
        end else if (pop_valid && pop_engine == 3'(e)) begin
          holding[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      push_engine <= chosen;
      pending_target <= ENGINES'(1) << chosen;
    end
    if (route_start) begin
      target <= pending_target;
    end
  end

  // SYNDROME PORT ENABLE
  // Between windows the port takes a first beat only when an enabled engine is free and no earlier window still
  // waits for its route, so syn_ready stays low while every enabled engine holds a window.
  assign free_after = candidate & ~({ENGINES{choose}} & (ENGINES'(1) << chosen));
  assign port_enable = engines_ready && (window_open_next || (!choosing_next && !pending_next && free_after != '0));

  // WINDOWS_IN
  ufd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (choose || rst),
    .test_enable (scan_en),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (rst) begin
      windows_in <= '0;
      windows_in_gray <= '0;
    end else begin
      windows_in <= windows_in + 16'd1;
      windows_in_gray <= (windows_in + 16'd1) ^ ((windows_in + 16'd1) >> 1);
    end
  end

  // BEAT ROUTING
  assign engine_valid = {ENGINES{in_valid && route_active}} & target;
  assign in_ready = route_active && ((engine_ready & target) != '0);

endmodule
