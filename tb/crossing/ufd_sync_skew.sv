// Two-flop synchronizer with a wire delay on every input bit, for the crossing simulation.
module ufd_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] meta;

  // WIRE DELAYS
  // The Gray counter crossings are whole 16-bit counters. Their bits 0, 1 and 2 arrive 0, 0.45 and 0.9 ns after
  // the source flop changes, so a clear from Gray 0111 passes through 0110 and 0100. Every other crossing, with the
  // reset bits, takes the full 1.0 ns of its set_max_delay.
  // The simulator keeps one pending change per bit, which is enough because no input bit changes twice within 1.0 ns.
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    localparam realtime DELAY = WIDTH % 16 == 0 ? 0.45 * (i % 16 % 3) : 1.0;
    logic late;

    always @(d[i]) late <= #(DELAY) d[i];

    assign arrived[i] = late;
  end

  // FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      meta <= arrived;
      q <= meta;
    end
  end

endmodule
