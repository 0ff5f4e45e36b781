`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;

  // The ring clock lags by a quarter period, so that no edge of one clock meets an edge of the other.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 core_clk = !core_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = !ring_clk;
  end

  // PORTS
  // Resets are held inactive and scan_en high, so every clock gate is open.
  logic              syn_ready;
  logic              edge_valid;
  logic              edge_last;
  logic [127:0]      edge_data;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .syn_valid      (1'b0),
    .syn_ready      (syn_ready),
    .syn_last       (1'b0),
    .syn_data       (128'd0),
    .edge_valid     (edge_valid),
    .edge_ready     (1'b0),
    .edge_last      (edge_last),
    .edge_data      (edge_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
`ifdef SCAN_ENGINE
    .busy           (),
`endif
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN CLOCKS
  function automatic bit on_ring_clk(int chain);
    if (CHAINS == 20) begin
      return chain == 19;
    end
    return chain == 179 || (chain < 160 && chain % 20 == 19);
  endfunction

  // PATTERN
  // Each chain has its own LFSR seed, so that data arriving from a neighbouring chain does not match.
  logic [31:0]           lfsr [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic step(bit ring, int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      if (on_ring_clk(c) == ring) begin
        received[c][cycle] = scan_out[c];
        lfsr[c] = next_state(lfsr[c]);
        sent[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
  endtask

  // SHIFT
  // Outputs are sampled and inputs changed on the falling edge of the chain's own clock.
  int    cycles;
  string path;
  int    dump;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || !$value$plusargs("dump=%s", path)) begin
      $fatal(1, "scan_shift_tb: +cycles=N (up to %0d) and +dump=FILE required", MAX_CYCLES);
    end
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9E37_79B9 ^ (c * 32'h0101_0107 + 1);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      step(1'b0, t);
      @(negedge ring_clk);
      step(1'b1, t);
    end

    dump = $fopen(path, "w");
    for (int c = 0; c < CHAINS; c++) begin
      $fwrite(dump, "in %0d ", c);
      for (int t = 0; t < cycles; t++) begin
        $fwrite(dump, "%b", sent[c][t]);
      end
      $fwrite(dump, "\nout %0d ", c);
      for (int t = 0; t < cycles; t++) begin
        $fwrite(dump, "%b", received[c][t]);
      end
      $fwrite(dump, "\n");
    end
    $fclose(dump);
    $display("scan_shift_tb: %0d chains shifted for %0d cycles at %0t", CHAINS, cycles, $time);
    $finish;
  end

endmodule
