// Reset synchronizer for one raw active-low reset pin.
module ufd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic meta;

  // The pin is sampled without an asynchronous clear because the ASAP7 scan flop has none, so the clock must run
  // while the pin is low.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_pin;
    rst <= meta;
  end

endmodule
