`timescale 1ns/1ps

module reset_tb;

`ifdef RESET_ENGINE
  localparam string LEVEL = "ufd_engine";
  localparam bit    HAS_BUSY = 1'b1;
  localparam int    SCAN_CHAINS = 20;
`else
  localparam string LEVEL = "warta_ufd";
  localparam bit    HAS_BUSY = 1'b0;
  localparam int    SCAN_CHAINS = 180;
`endif

  localparam int RESET_RING_CYCLES = 8;     // at least 4 cycles of either clock
  localparam int AFTER_RING_CYCLES = 64;    // bank clear (128 core cycles) and ring latency, with margin

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 core_clk = !core_clk;

  initial begin
    #0.3;
    forever #5 ring_clk = !ring_clk;
  end

  // PORTS
  // Inputs stay idle: no syndrome beat, no ring word, the map sink not ready and scan off.
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   syn_ready;
  logic                   edge_valid;
  logic                   edge_last;
  logic [127:0]           edge_data;
  logic                   ring_out_valid;
  logic [31:0]            ring_out_data;
  logic                   busy;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef RESET_ENGINE
  ufd_engine dut (
`else
  warta_ufd dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
`ifdef RESET_ENGINE
    .busy           (busy),
`endif
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

`ifndef RESET_ENGINE
  assign busy = 1'b0;
`endif

  // CONTROL OUTPUTS
  // syn_ready, edge_valid, edge_last, ring_out_valid and, in the engine, busy. Each fails the check when X or Z.
  localparam int CONTROLS = 5;

  function automatic string control_name(int i);
    case (i)
      0: return "syn_ready";
      1: return "edge_valid";
      2: return "edge_last";
      3: return "ring_out_valid";
      default: return "busy";
    endcase
  endfunction

  // Icarus misjudges $isunknown of a function whose case items return directly, so the value goes through a variable.
  function automatic logic control_value(int i);
    logic value;
    case (i)
      0: value = syn_ready;
      1: value = edge_valid;
      2: value = edge_last;
      3: value = ring_out_valid;
      default: value = busy;
    endcase
    return value;
  endfunction

  function automatic bit control_used(int i);
    return HAS_BUSY || i != 4;
  endfunction

  function automatic bit on_ring_clock(int i);
    return i == 3;
  endfunction

  // DATA OUTPUTS
  // edge_data, ring_out_data and scan_out, reported only.
  localparam int DATA = 3;

  function automatic string data_name(int i);
    case (i)
      0: return "edge_data";
      1: return "ring_out_data";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int data_unknown(int i);
    logic [179:0] bits;
    int count;
    case (i)
      0: bits = 180'(edge_data);
      1: bits = 180'(ring_out_data);
      default: bits = 180'(scan_out);
    endcase
    count = 0;
    for (int b = 0; b < 180; b++) begin
      count += $isunknown(bits[b]);
    end
    return count;
  endfunction

  // WATCH
  // Every output is sampled on the falling edge of its own clock from the release of the resets on.
  bit      watch = 1'b0;
  int      unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      data_unknown_most [DATA];
  logic    sample;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = 0.0;
    end
    for (int i = 0; i < DATA; i++) begin
      data_unknown_most[i] = 0;
    end
  end

  task automatic watch_controls(bit ring);
    for (int i = 0; i < CONTROLS; i++) begin
      sample = control_value(i);
      if (control_used(i) && on_ring_clock(i) == ring && $isunknown(sample)) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_samples[i]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watch) begin
      watch_controls(1'b0);
      for (int i = 0; i < DATA; i++) begin
        if (data_unknown(i) > data_unknown_most[i]) begin
          data_unknown_most[i] = data_unknown(i);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watch) begin
      watch_controls(1'b1);
    end
  end

  // VALUES GIVEN BY THE INTERFACE
  int failures = 0;

  task automatic expect_value(string when, string name, logic value, logic expected);
    if (value !== expected) begin
      $display("FAIL %s: %s is %b, expected %b", when, name, value, expected);
      failures++;
    end
  endtask

  // SEQUENCE
  // The engine's resets are synchronous inputs, so each is released just after a falling edge of its own clock.
  // The top's pins are asynchronous and are released together.
  int passed;
  int failed;

  initial begin
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    @(negedge core_clk);
`ifdef RESET_ENGINE
    expect_value("in reset", "busy", busy, 1'b1);
`else
    expect_value("in reset", "syn_ready", syn_ready, 1'b0);
    expect_value("in reset", "edge_valid", edge_valid, 1'b0);
    expect_value("in reset", "ring_out_valid", ring_out_valid, 1'b0);
`endif

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
`ifdef RESET_ENGINE
    @(negedge core_clk);
`endif
    core_rst_n = 1'b1;
    watch = 1'b1;
    $display("reset-sim %s: resets released at %0.3f ns", LEVEL, $realtime);

    repeat (AFTER_RING_CYCLES) @(negedge ring_clk);
    @(negedge core_clk);
`ifdef RESET_ENGINE
    expect_value("after reset", "busy", busy, 1'b0);
`else
    expect_value("after reset", "syn_ready", syn_ready, 1'b1);
`endif

    // REPORT
    passed = 0;
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_used(i) && unknown_samples[i] != 0) begin
        $display("FAIL control %s: X or Z in %0d samples from %0.3f ns", control_name(i), unknown_samples[i],
                 first_unknown[i]);
        failed++;
      end else if (control_used(i)) begin
        $display("PASS control %s: known after reset, %b at the end", control_name(i), control_value(i));
        passed++;
      end
    end
    for (int i = 0; i < DATA; i++) begin
      $display("data %s: up to %0d bits X or Z after reset, %0d at the end", data_name(i), data_unknown_most[i],
               data_unknown(i));
    end
    if (failures != 0) begin
      $display("FAIL %0d values given by the interface", failures);
      failed++;
    end else begin
      $display("PASS values given by the interface in and after reset");
      passed++;
    end
    $display("reset-sim %s: %0d passed, %0d failed", LEVEL, passed, failed);
    $finish;
  end

endmodule
