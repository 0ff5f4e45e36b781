`timescale 1ns/1ps

// CASE AND TRANSFER RECORDS

class window_case;
  string source;
  int index;
  int field;
  int rounds;
  int beats_in;
  int beats_out;
  int expected_rounds;
  bit header_error;
  int defects;
  logic [127:0] syndrome [$];
  logic [127:0] edges [$];

  function string name();
    return $sformatf("%s window %0d", source, index);
  endfunction
endclass

class window_send;
  window_case item;
  int engine;            // -1 when not steered
  int serial;
  longint first_cycle;
  realtime done_time;    // edge that took the last map beat
  int edge_beat;
  int beats_accepted;
  int mismatches;
  bit accepted;
  bit done;

  function new(window_case item, int engine, int serial);
    this.item = item;
    this.engine = engine;
    this.serial = serial;
    first_cycle = -1;
    done_time = 0;
    edge_beat = 0;
    beats_accepted = 0;
    mismatches = 0;
    accepted = 0;
    done = 0;
  endfunction
endclass

class ring_word;
  logic [31:0] word;
  logic [31:0] expected;
  logic [31:0] compare_mask;
  logic [31:0] response;
  longint entry_edge;
  bit sent;
  bit must_lose;
  bit done;
  bit lost;

  function new(logic [31:0] word);
    this.word = word;
    expected = '0;
    compare_mask = '0;
    response = '0;
    entry_edge = -1;
    sent = 0;
    must_lose = 0;
    done = 0;
    lost = 0;
  endfunction
endclass

module warta_ufd_tb;

  localparam int ENGINES = 8;
  localparam int NODES = 9;
  localparam int CASE_WORDS = 16384;
  localparam int RING_LATENCY = 11;
  localparam int CLEAR_CYCLES = 128;
  localparam int LIST_HANDLES = 768;
  localparam logic [15:0] TOP_ID = 16'h5755;
  localparam logic [15:0] ENGINE_ID = 16'h5545;

  localparam int TOP_ID_REG = 0;
  localparam int TOP_MASK_REG = 1;
  localparam int TOP_STATUS_REG = 2;
  localparam int TOP_WINDOWS_IN_REG = 3;
  localparam int TOP_WINDOWS_OUT_REG = 4;
  localparam int TOP_SCRATCH_REG = 5;

  localparam int ENGINE_ID_REG = 0;
  localparam int ENGINE_STATUS_REG = 1;
  localparam int ENGINE_WINDOWS_REG = 2;
  localparam int ENGINE_ROUNDS_REG = 3;
  localparam int ENGINE_EXPANSIONS_REG = 4;
  localparam int ENGINE_GROWTH_REG = 5;
  localparam int ENGINE_SCRATCH_REG = 6;
  localparam int ENGINE_CONTROL_REG = 7;

  // CLOCKS

  real core_half = 0.5555;
  real ring_half = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(ring_half) ring_clk = ~ring_clk;

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // DEVICE UNDER TEST

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic syn_last = 1'b0;
  logic [127:0] syn_data = '0;
  logic edge_valid;
  logic edge_ready = 1'b0;
  logic edge_last;
  logic [127:0] edge_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [179:0] scan_in = '0;
  logic [179:0] scan_out;

  warta_ufd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready),
    .syn_last      (syn_last),
    .syn_data      (syn_data),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_last     (edge_last),
    .edge_data     (edge_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS

  string test_name = "";
  bit verbose = 0;
  string case_dir = "tests/cases";
  int error_count = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 30)
      $display("BENCH FAIL [%0.3f ns, core %0d, ring %0d] %s", $realtime, core_cycle, ring_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  endfunction

  // RANDOM

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // CASE FILES

  logic [127:0] case_memory [0:CASE_WORDS-1];
  window_case loaded [$];

  function automatic int decoded_rounds(int field);
    int rounds;
    rounds = field & 31;
    if (rounds < 1) rounds = 1;
    if (rounds > 17) rounds = 17;
    return rounds;
  endfunction

  function automatic void load_cases(string name);
    string path;
    int count;
    int total;
    int position;
    logic [127:0] header;
    window_case item;

    loaded.delete();
    path = {case_dir, "/", name, ".hex"};
    for (int i = 0; i < 2; i++) case_memory[i] = '0;
    $readmemh(path, case_memory);
    count = int'(case_memory[0][31:0]);
    total = int'(case_memory[0][63:32]);
    if (count == 0 || total < 2 || total > CASE_WORDS || case_memory[0][127:64] != 0) begin
      fail($sformatf("case file %s is missing or has a bad first word %h", path, case_memory[0]));
      finish_run();
      return;
    end

    position = 1;
    for (int w = 0; w < count; w++) begin
      if (position >= total) begin
        fail($sformatf("case file %s ends before window %0d", path, w));
        finish_run();
        return;
      end
      header = case_memory[position];
      item = new;
      item.source = name;
      item.index = w;
      item.field = int'(header[7:0]);
      item.beats_in = int'(header[15:8]);
      item.beats_out = int'(header[23:16]);
      item.expected_rounds = int'(header[39:24]);
      item.header_error = header[40];
      item.defects = int'(header[63:48]);
      item.rounds = decoded_rounds(item.field);
      if (header[127:64] != 0 || header[47:41] != 0 || item.beats_in == 0
          || position + 1 + item.beats_in + item.beats_out > total) begin
        fail($sformatf("case file %s window %0d has a bad header %h", path, w, header));
        finish_run();
        return;
      end
      for (int k = 0; k < item.beats_in; k++) item.syndrome.push_back(case_memory[position + 1 + k]);
      for (int k = 0; k < item.beats_out; k++) item.edges.push_back(case_memory[position + 1 + item.beats_in + k]);
      position = position + 1 + item.beats_in + item.beats_out;

      // header against the beats it describes
      if (int'(item.syndrome[0][124:120]) != item.field
          || item.beats_out != (3 * item.rounds + 1) / 2
          || item.header_error != (item.field == 0 || item.field > 17 || item.beats_in != (item.rounds + 1) / 2)) begin
        fail($sformatf("case file %s window %0d: header %h disagrees with its beats", path, w, header));
        finish_run();
        return;
      end
      loaded.push_back(item);
    end
    if (position != total) begin
      fail($sformatf("case file %s: %0d words after the last window", path, total - position));
      finish_run();
      return;
    end
    note($sformatf("loaded %0d windows from %s", loaded.size(), path));
  endfunction

  // Orders the loaded windows by a rough cost, cheapest first, so that long windows run side by side at the end.
  function automatic int window_cost(window_case item);
    return 400 * item.expected_rounds + 10 * item.defects + 60 * item.rounds;
  endfunction

  function automatic void sort_loaded();
    window_case item;
    int j;
    for (int i = 1; i < loaded.size(); i++) begin
      item = loaded[i];
      j = i - 1;
      while (j >= 0 && window_cost(loaded[j]) > window_cost(item)) begin
        loaded[j + 1] = loaded[j];
        j--;
      end
      loaded[j + 1] = item;
    end
  endfunction

  // BOOKKEEPING

  window_send send_queue [$];
  window_send expect_queue [$];
  window_send completed [$];           // since the last counter check
  window_send current_window;
  int syn_beat = 0;
  int serial_count = 0;
  int windows_accepted = 0;             // since the last core reset
  int maps_sent = 0;
  int rounds_sent = 0;
  longint latency_sum = 0;
  int latency_count = 0;
  longint last_progress = 0;

  int syn_gap_percent = 0;
  int edge_ready_percent = 100;
  bit syn_hold = 0;
  window_send syn_pause_window;         // no beat of this window is offered from syn_pause_beat on
  int syn_pause_beat = 0;
  bit syn_reset_hold = 0;               // from the pin falling until the reset has acted

  // flag expectations per engine since the last clear
  bit header_known [ENGINES];
  bit header_expect [ENGINES];
  bit overflow_must [ENGINES];
  bit overflow_may [ENGINES];

  // ring register model
  logic [15:0] scratch_model [NODES];
  logic [15:0] mask_model = 16'h00ff;

  function automatic void reset_flag_expectations(int engine);
    header_known[engine] = 1;
    header_expect[engine] = 0;
    overflow_must[engine] = 0;
    overflow_may[engine] = 0;
  endfunction

  function automatic void account_window(window_send sent);
    if (sent.engine >= 0) begin
      if (sent.item.header_error) header_expect[sent.engine] = 1;
      if (sent.item.defects > LIST_HANDLES) overflow_must[sent.engine] = 1;
      if (sent.item.rounds > 12) overflow_may[sent.engine] = 1;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (sent.item.header_error) header_known[e] = 0;
        if (sent.item.rounds > 12) overflow_may[e] = 1;
      end
    end
  endfunction

  // CORE DOMAIN

  bit core_pin_low = 1;
  int core_pin_request = 0;             // 1 assert, 2 release
  longint core_fall = 0;
  longint core_release = -1000;
  bit core_flush_pending = 1;
  bit core_judge = 0;

  // A scan flop loads its scan input while scan_en is high, so the synchronous core reset starts to act only on
  // the first edge after scan_en falls. Judging waits for that edge plus the synchronizer and output registers.
  int core_functional_edges = 3;        // core_clk edges since scan_en fell, held at 3
  always @(posedge core_clk)
    core_functional_edges = scan_en !== 1'b0 ? 0 : core_functional_edges < 3 ? core_functional_edges + 1 : 3;

  bit syn_pending = 0;
  bit edge_pending = 0;
  logic [127:0] edge_seen_data;
  logic edge_seen_last;

  bit edge_hold_previous = 0;
  logic [127:0] edge_previous_data;
  logic edge_previous_last;

  // map pacing
  bit map_steady = 0;                   // edge_ready high in every cycle since the map's first beat
  int map_idle = 0;

  function automatic void describe_mismatch(window_send sent, int beat, logic [127:0] got, logic [127:0] want);
    string detail;
    int shown;
    detail = "";
    shown = 0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 32; b++) begin
        if (got[32 * k + b] !== want[32 * k + b] && shown < 8) begin
          if (b >= 30)
            detail = {detail, $sformatf(" word %0d bit %0d", 4 * beat + k, b)};
          else
            detail = {detail, $sformatf(" v%0d.e%0d=%0b", 10 * (4 * beat + k) + b / 3, b % 3, got[32 * k + b])};
          shown++;
        end
      end
    end
    fail($sformatf("%s (serial %0d, engine %0d): map beat %0d is %h, expected %h;%s",
                   sent.item.name(), sent.serial, sent.engine, beat, got, want, detail));
  endfunction

  function automatic void syn_transferred(longint cycle);
    window_send sent;
    sent = current_window;
    sent.beats_accepted++;
    if (syn_beat == 0) begin
      sent.accepted = 1;
      sent.first_cycle = cycle;
      expect_queue.push_back(sent);
      windows_accepted++;
      if (expect_queue.size() > ENGINES + 2)
        fail($sformatf("%0d windows accepted and not yet returned", expect_queue.size()));
    end
    // While the oldest map has not begun (and is long enough that its engine cannot be free yet), windows beyond
    // the eighth wait in the syndrome port stage, which holds two beats.
    if (expect_queue.size() > ENGINES && expect_queue[0].edge_beat == 0 && expect_queue[0].item.beats_out > 2) begin
      int waiting;
      waiting = 0;
      for (int i = ENGINES; i < expect_queue.size(); i++) waiting += expect_queue[i].beats_accepted;
      if (waiting > 2)
        fail($sformatf("%0d beats of windows beyond the eighth accepted while every engine holds a window", waiting));
    end
    syn_valid = 0;
    if (syn_beat == sent.item.beats_in - 1) begin
      current_window = null;
      syn_beat = 0;
    end else begin
      syn_beat++;
    end
    last_progress = cycle;
  endfunction

  function automatic void edge_transferred(longint cycle);
    window_send sent;
    int beat;
    bit last_expected;
    last_progress = cycle;
    if (expect_queue.size() == 0) begin
      fail($sformatf("map beat %h (last %0b) with no window outstanding", edge_seen_data, edge_seen_last));
      return;
    end
    sent = expect_queue[0];
    beat = sent.edge_beat;
    if (beat == 0) map_steady = 1;
    map_idle = 0;
    if (edge_seen_data !== sent.item.edges[beat]) begin
      if (sent.mismatches == 0) describe_mismatch(sent, beat, edge_seen_data, sent.item.edges[beat]);
      sent.mismatches++;
    end
    last_expected = beat == sent.item.beats_out - 1;
    if (edge_seen_last !== last_expected)
      fail($sformatf("%s (serial %0d): edge_last is %0b on beat %0d of %0d",
                     sent.item.name(), sent.serial, edge_seen_last, beat, sent.item.beats_out));
    sent.edge_beat++;
    if (last_expected || edge_seen_last === 1'b1) begin
      if (sent.mismatches > 1)
        fail($sformatf("%s (serial %0d): %0d map beats wrong in all", sent.item.name(), sent.serial, sent.mismatches));
      sent.done = 1;
      sent.done_time = $realtime - core_half;
      void'(expect_queue.pop_front());
      maps_sent++;
      rounds_sent += sent.item.expected_rounds;
      latency_sum += cycle - sent.first_cycle;
      latency_count++;
      completed.push_back(sent);
      account_window(sent);
      if (verbose)
        note($sformatf("%s (serial %0d) returned after %0d cycles", sent.item.name(), sent.serial, cycle - sent.first_cycle));
    end
  endfunction

  function automatic void core_flush();
    expect_queue.delete();
    completed.delete();
    if (current_window != null && current_window.accepted) begin
      current_window = null;
      syn_beat = 0;
      syn_valid = 0;
    end
    windows_accepted = 0;
    maps_sent = 0;
    rounds_sent = 0;
    for (int e = 0; e < ENGINES; e++) begin
      reset_flag_expectations(e);
      steered[e] = null;
    end
    clear_counter_baseline();
  endfunction

  always @(negedge core_clk) begin : core_side
    longint cycle;
    bit in_reset;
    bit ready_quiet;
    bit link_settled;
    bit gap;

    cycle = core_cycle;

    // transfers on the edge just passed
    if (syn_pending) syn_transferred(cycle);
    if (edge_pending) edge_transferred(cycle);
    syn_pending = 0;
    edge_pending = 0;

    // reset pin
    if (core_pin_request == 1) begin
      core_rst_n = 0;
      core_pin_low = 1;
      core_fall = cycle;
      core_flush_pending = 1;
      core_pin_request = 0;
      syn_reset_hold = 1;
    end else if (core_pin_request == 2) begin
      core_rst_n = 1;
      core_pin_low = 0;
      core_release = cycle;
      core_pin_request = 0;
    end
    if (core_flush_pending && cycle >= core_fall + 3 && core_functional_edges >= 3) begin
      core_flush();
      core_flush_pending = 0;
      core_judge = 1;
      syn_reset_hold = 0;
    end

    // outputs during and after reset
    in_reset = cycle >= core_fall + 3 && (core_pin_low || cycle <= core_release + 2);
    ready_quiet = cycle >= core_fall + 3 && (core_pin_low || cycle < core_release + 2 + CLEAR_CYCLES);
    link_settled = core_judge && !core_pin_low && cycle > core_release + 2;
    if (core_judge) begin
      if (in_reset && edge_valid !== 1'b0) fail("edge_valid is not low during core reset");
      if (ready_quiet && syn_ready !== 1'b0)
        fail(core_pin_low ? $sformatf("syn_ready is high %0d cycles after the core reset pin fell", cycle - core_fall)
                          : $sformatf("syn_ready is high %0d cycles after the core reset pin was released, before the banks can be clear",
                                      cycle - core_release));
    end

    // map link: valid, data and last hold until the transfer
    if (edge_hold_previous && link_settled) begin
      if (edge_valid !== 1'b1) fail("edge_valid fell before its beat was accepted");
      else if (edge_data !== edge_previous_data || edge_last !== edge_previous_last)
        fail("edge_data or edge_last changed while the beat waited for edge_ready");
    end

    // map link: grant
    edge_ready = edge_ready_percent >= 100 ? 1'b1 : chance(edge_ready_percent);
    if (core_judge && !in_reset && edge_valid === 1'b1 && edge_ready) begin
      edge_pending = 1;
      edge_seen_data = edge_data;
      edge_seen_last = edge_last;
    end
    // map link: pacing
    // A map that waited behind another drains the beats held in the link stages first, and the engine then needs
    // two idle cycles to refill, so three cycles is the widest gap while edge_ready stays high.
    if (core_judge && !in_reset && expect_queue.size() != 0 && expect_queue[0].edge_beat != 0) begin
      if (!edge_ready) begin
        map_steady = 0;
      end else if (edge_valid !== 1'b1) begin
        map_idle++;
        if (map_steady && map_idle == 3)
          fail($sformatf("%s (serial %0d): no map beat for 3 cycles after beat %0d with edge_ready high",
                         expect_queue[0].item.name(), expect_queue[0].serial, expect_queue[0].edge_beat - 1));
      end
    end
    edge_hold_previous = link_settled && edge_valid === 1'b1 && !edge_ready;
    edge_previous_data = edge_data;
    edge_previous_last = edge_last;

    // syndrome link: offer
    gap = syn_gap_percent > 0 && chance(syn_gap_percent);
    if (syn_hold || syn_reset_hold) begin
      syn_valid = 0;
    end else if (!syn_valid && !gap) begin
      if (current_window == null && send_queue.size() != 0) begin
        current_window = send_queue.pop_front();
        syn_beat = 0;
      end
      if (current_window != null && !(current_window == syn_pause_window && syn_beat >= syn_pause_beat)) begin
        syn_valid = 1;
        syn_data = current_window.item.syndrome[syn_beat];
        syn_last = syn_beat == current_window.item.beats_in - 1;
      end
    end
    if (!syn_valid) begin
      syn_data = random_beat();
      syn_last = random_word() & 1;
    end
    syn_pending = syn_valid && syn_ready === 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!core_judge) !$isunknown(syn_ready))
    else fail("syn_ready is unknown");
  assert property (@(posedge core_clk) disable iff (!core_judge) !$isunknown(edge_valid))
    else fail("edge_valid is unknown");
  assert property (@(posedge core_clk) disable iff (!core_judge) !$isunknown(edge_last))
    else fail("edge_last is unknown");
  assert property (@(posedge core_clk) disable iff (!core_judge) edge_valid |-> !$isunknown(edge_data))
    else fail("edge_data is unknown while edge_valid is high");

  // RING DOMAIN

  bit ring_pin_low = 1;
  int ring_pin_request = 0;
  longint ring_fall = 0;
  longint ring_release = -1000;
  bit ring_judge_pending = 1;
  bit ring_judge = 0;
  bit ring_hold = 0;
  ring_word ring_send_queue [$];
  ring_word ring_flight [$];
  ring_word ring_probes [$];            // back to back from the third edge after the ring reset pin rises

  function automatic int engine_hop(int engine);
    int hops [ENGINES] = '{1, 2, 3, 4, 8, 7, 6, 5};
    return hops[engine];
  endfunction

  function automatic logic [31:0] ring_request(bit write, int hop, int number, logic [15:0] data);
    return {write, 1'b0, 4'(hop), 4'(number), 6'd0, data};
  endfunction

  function automatic void reset_ring_model();
    for (int n = 0; n < NODES; n++) scratch_model[n] = '0;
    mask_model = 16'h00ff;
  endfunction

  // Expected response, computed in send order so that the register model follows the ring.
  function automatic void ring_expect(ring_word item);
    logic write;
    logic [3:0] hop;
    logic [3:0] number;
    logic [15:0] data;
    bit update;

    write = item.word[31];
    hop = item.word[29:26];
    number = item.word[25:22];
    data = item.word[15:0];
    update = !item.must_lose;
    item.compare_mask = 32'hffff_ffff;

    if (item.word[30]) begin
      item.expected = item.word;
      return;
    end
    if (hop >= 9) begin
      item.expected = item.word;
      item.expected[29:26] = hop - 4'd9;
      return;
    end

    // the count has reached zero at the serving node
    item.expected = {write, 1'b1, 4'd0, number, 6'd0, 16'd0};
    if (hop == 0) begin
      case (number)
        TOP_ID_REG: item.expected[15:0] = write ? 16'd0 : TOP_ID;
        TOP_MASK_REG: begin
          if (write) begin
            item.expected[15:0] = data;
            if (update) mask_model = data;
          end else begin
            item.expected[15:0] = mask_model;
          end
        end
        TOP_STATUS_REG, TOP_WINDOWS_IN_REG, TOP_WINDOWS_OUT_REG: if (!write) item.compare_mask = 32'hffff_0000;
        TOP_SCRATCH_REG: begin
          if (write) begin
            item.expected[15:0] = data;
            if (update) scratch_model[0] = data;
          end else begin
            item.expected[15:0] = scratch_model[0];
          end
        end
        default: if (write) item.compare_mask = 32'hffff_0000;
      endcase
    end else begin
      case (number)
        ENGINE_ID_REG: item.expected[15:0] = write ? 16'd0 : ENGINE_ID;
        ENGINE_STATUS_REG, ENGINE_WINDOWS_REG, ENGINE_ROUNDS_REG, ENGINE_EXPANSIONS_REG, ENGINE_GROWTH_REG:
          if (!write) item.compare_mask = 32'hffff_0000;
        ENGINE_SCRATCH_REG: begin
          if (write) begin
            item.expected[15:0] = data;
            if (update) scratch_model[hop] = data;
          end else begin
            item.expected[15:0] = scratch_model[hop];
          end
        end
        ENGINE_CONTROL_REG: begin
          if (write) item.expected[15:0] = data;
          else item.compare_mask = 32'hffff_0000;
        end
        default: if (write) item.compare_mask = 32'hffff_0000;
      endcase
    end
  endfunction

  function automatic void ring_resolve_missing(ring_word item);
    item.lost = 1;
    item.done = 1;
    if (!item.must_lose)
      fail($sformatf("ring word %h that entered on ring edge %0d did not leave %0d cycles later",
                     item.word, item.entry_edge, RING_LATENCY));
  endfunction

  always @(negedge ring_clk) begin : ring_side
    longint cycle;
    longint out_edge;
    bit in_reset;
    ring_word item;

    cycle = ring_cycle;
    out_edge = cycle + 1;

    // reset pin
    if (ring_pin_request == 1) begin
      ring_rst_n = 0;
      ring_pin_low = 1;
      ring_fall = cycle;
      ring_judge_pending = 1;
      ring_pin_request = 0;
      // words leaving after the reset is applied are lost
      foreach (ring_flight[i]) begin
        if (ring_flight[i].entry_edge + RING_LATENCY >= cycle + 4) ring_flight[i].must_lose = 1;
      end
      reset_ring_model();
    end else if (ring_pin_request == 2) begin
      ring_rst_n = 1;
      ring_pin_low = 0;
      ring_release = cycle;
      ring_pin_request = 0;
    end
    if (ring_judge_pending && cycle >= ring_fall + 3) begin
      ring_judge = 1;
      ring_judge_pending = 0;
    end
    in_reset = cycle >= ring_fall + 3 && (ring_pin_low || cycle <= ring_release + 2);

    // ring output
    while (ring_flight.size() != 0 && ring_flight[0].entry_edge + RING_LATENCY < out_edge)
      ring_resolve_missing(ring_flight.pop_front());
    if (!ring_judge) begin
      while (ring_flight.size() != 0 && ring_flight[0].entry_edge + RING_LATENCY == out_edge) begin
        item = ring_flight.pop_front();
        item.lost = 1;
        item.done = 1;
      end
    end else begin
      if (in_reset && ring_out_valid !== 1'b0) fail("ring_out_valid is not low during ring reset");
      if (ring_flight.size() != 0 && ring_flight[0].entry_edge + RING_LATENCY == out_edge) begin
        item = ring_flight.pop_front();
        if (ring_out_valid === 1'b1) begin
          item.response = ring_out_data;
          item.done = 1;
          if (item.must_lose)
            fail($sformatf("ring word %h came out as %h although the ring was reset while it was due", item.word, ring_out_data));
          else if ((ring_out_data & item.compare_mask) !== (item.expected & item.compare_mask))
            fail($sformatf("ring word %h came back as %h, expected %h (mask %h)",
                           item.word, ring_out_data, item.expected, item.compare_mask));
        end else begin
          ring_resolve_missing(item);
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("unexpected ring word %h (valid %b)", ring_out_data, ring_out_valid));
      end
    end

    // ring input
    item = null;
    if (ring_probes.size() != 0 && !ring_pin_low && cycle >= ring_release + 2) begin
      item = ring_probes.pop_front();
    end else if (ring_send_queue.size() != 0 && !ring_hold) begin
      item = ring_send_queue.pop_front();
    end
    if (item != null) begin
      item.entry_edge = cycle + 1;
      item.sent = 1;
      item.must_lose = ring_pin_low || (cycle + 1 <= ring_release + 2 && cycle + 1 > ring_fall);
      ring_expect(item);
      ring_flight.push_back(item);
      ring_in_valid = 1;
      ring_in_data = item.word;
    end else begin
      ring_in_valid = 0;
      ring_in_data = random_word();
    end
  end

  assert property (@(posedge ring_clk) disable iff (!ring_judge) !$isunknown(ring_out_valid))
    else fail("ring_out_valid is unknown");
  assert property (@(posedge ring_clk) disable iff (!ring_judge) ring_out_valid |-> !$isunknown(ring_out_data))
    else fail("ring_out_data is unknown while ring_out_valid is high");

  // RING ACCESS

  task automatic ring_wait(ring_word item);
    int waited;
    waited = 0;
    while (!item.done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring time-out on word %h", item.word));
        item.done = 1;
        item.lost = 1;
      end
    end
  endtask

  function automatic ring_word ring_issue(logic [31:0] word);
    ring_word item;
    item = new(word);
    ring_send_queue.push_back(item);
    return item;
  endfunction

  task automatic ring_access(logic [31:0] word, output logic [15:0] value);
    ring_word item;
    item = ring_issue(word);
    ring_wait(item);
    if (item.lost) fail($sformatf("no response to ring word %h", word));
    value = item.response[15:0];
  endtask

  task automatic read_register(int hop, int number, output logic [15:0] value);
    ring_access(ring_request(0, hop, number, 16'd0), value);
  endtask

  task automatic write_register(int hop, int number, logic [15:0] data);
    logic [15:0] value;
    ring_access(ring_request(1, hop, number, data), value);
  endtask

  task automatic set_mask(logic [15:0] mask);
    write_register(0, TOP_MASK_REG, mask);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic settle();
    repeat (4) @(posedge core_clk);
    repeat (6) @(posedge ring_clk);
  endtask

  // Random self-checked ring words that leave every setting alone.
  bit ring_background = 0;
  bit ring_background_writes = 1;

  initial begin : ring_traffic
    logic [31:0] word;
    int hop;
    int number;
    int kind;
    forever begin
      @(posedge ring_clk);
      if (ring_background && ring_send_queue.size() < 4 && chance(40)) begin
        hop = random_below(NODES);
        number = random_below(16);
        kind = random_below(10);
        if (!ring_background_writes && (kind == 2 || kind == 3)) kind = 4;
        word = ring_request(0, hop, number, 16'(random_word()));
        if (kind == 0) begin
          word[30] = 1;
          word[21:0] = 22'(random_word());
        end else if (kind == 1) begin
          word = ring_request(0, 9 + random_below(7), number, 16'(random_word()));
          word[31] = random_word() & 1;
          word[21:16] = 6'(random_word());
        end else if (kind == 2) begin
          word = ring_request(1, hop, hop == 0 ? TOP_SCRATCH_REG : ENGINE_SCRATCH_REG, 16'(random_word()));
        end else if (kind == 3 && !((hop == 0 && number == TOP_MASK_REG) || (hop != 0 && number == ENGINE_CONTROL_REG))) begin
          word = ring_request(1, hop, number, 16'(random_word()));
        end
        if (kind >= 4) word[21:16] = 6'(random_word());
        void'(ring_issue(word));
      end
    end
  end

  // COUNTERS AND FLAGS

  logic [15:0] base_windows [ENGINES];
  logic [15:0] base_rounds [ENGINES];
  logic [15:0] base_expansions [ENGINES];
  logic [15:0] base_growth [ENGINES];
  logic [15:0] delta_expansions [ENGINES];
  logic [15:0] delta_growth [ENGINES];
  logic [15:0] engine_status_seen [ENGINES];

  function automatic void clear_counter_baseline();
    for (int e = 0; e < ENGINES; e++) begin
      base_windows[e] = '0;
      base_rounds[e] = '0;
      base_expansions[e] = '0;
      base_growth[e] = '0;
    end
  endfunction

  // With batch_flags set, the header error flags were cleared before the windows since the last check, so each
  // engine's flag must equal the header errors of the windows it ran.
  bit batch_flags = 0;

  function automatic bit distribution_fits(int start, logic [15:0] windows [ENGINES], logic [15:0] rounds [ENGINES],
                                           logic [15:0] status [ENGINES], bit report);
    int count [ENGINES];
    int sum [ENGINES];
    bit header [ENGINES];
    int engine;
    bit fits;
    for (int e = 0; e < ENGINES; e++) begin
      count[e] = 0;
      sum[e] = 0;
      header[e] = 0;
    end
    foreach (completed[i]) begin
      engine = completed[i].engine >= 0 ? completed[i].engine : (start + i) % ENGINES;
      count[engine]++;
      sum[engine] += completed[i].item.expected_rounds;
      header[engine] |= completed[i].item.header_error;
    end
    fits = 1;
    for (int e = 0; e < ENGINES; e++) begin
      if (windows[e] != 16'(count[e]) || rounds[e] != 16'(sum[e]) || (batch_flags && status[e][1] != header[e])) begin
        fits = 0;
        if (report)
          fail($sformatf("engine %0d ran %0d windows and %0d rounds with header error flag %0b, expected %0d, %0d and %0b",
                         e, windows[e], rounds[e], status[e][1], count[e], sum[e], header[e]));
      end
    end
    return fits;
  endfunction

  // The body runs in one process of its own, because the simulator expands a task at every call.
  string counter_label = "";
  bit counter_round_robin = 1;
  bit counter_request = 0;

  task automatic check_counters(string label, bit round_robin = 1);
    counter_label = label;
    counter_round_robin = round_robin;
    counter_request = 1;
    wait (counter_request == 0);
  endtask

  initial begin : counter_service
    forever begin
      wait (counter_request == 1);
      counter_check(counter_label, counter_round_robin);
      counter_request = 0;
    end
  end

  // Reads every counter and status register once the traffic has drained, and checks them against the cases.
  task automatic counter_check(string label, bit round_robin);
    ring_word items [$];
    logic [15:0] value [$];
    logic [15:0] top_status;
    logic [15:0] windows [ENGINES];
    logic [15:0] rounds [ENGINES];
    logic [15:0] expansions [ENGINES];
    logic [15:0] growth [ENGINES];
    logic [15:0] status [ENGINES];
    logic [15:0] window_sum;
    logic [15:0] round_sum;
    int known;
    bit fits;

    wait_idle();
    settle();
    items.push_back(ring_issue(ring_request(0, 0, TOP_STATUS_REG, 0)));
    items.push_back(ring_issue(ring_request(0, 0, TOP_WINDOWS_IN_REG, 0)));
    items.push_back(ring_issue(ring_request(0, 0, TOP_WINDOWS_OUT_REG, 0)));
    for (int e = 0; e < ENGINES; e++)
      for (int r = ENGINE_STATUS_REG; r <= ENGINE_GROWTH_REG; r++)
        items.push_back(ring_issue(ring_request(0, engine_hop(e), r, 0)));
    foreach (items[i]) begin
      ring_wait(items[i]);
      if (items[i].lost) fail($sformatf("%s: counter read %h got no response", label, items[i].word));
      value.push_back(items[i].response[15:0]);
    end

    top_status = value[0];
    if (top_status[7:0] != 0 || top_status[8] != 0)
      fail($sformatf("%s: top STATUS is %h with no window in flight", label, top_status));
    if (value[1] != 16'(windows_accepted))
      fail($sformatf("%s: WINDOWS_IN is %0d, %0d windows were accepted", label, value[1], windows_accepted));
    if (value[2] != 16'(maps_sent))
      fail($sformatf("%s: WINDOWS_OUT is %0d, %0d maps were sent", label, value[2], maps_sent));

    window_sum = 0;
    round_sum = 0;
    for (int e = 0; e < ENGINES; e++) begin
      status[e] = value[3 + 5 * e];
      engine_status_seen[e] = status[e];
      windows[e] = value[4 + 5 * e] - base_windows[e];
      rounds[e] = value[5 + 5 * e] - base_rounds[e];
      expansions[e] = value[6 + 5 * e] - base_expansions[e];
      growth[e] = value[7 + 5 * e] - base_growth[e];
      window_sum += value[4 + 5 * e];
      round_sum += value[5 + 5 * e];
      base_windows[e] = value[4 + 5 * e];
      base_rounds[e] = value[5 + 5 * e];
      base_expansions[e] = value[6 + 5 * e];
      base_growth[e] = value[7 + 5 * e];
      delta_expansions[e] = expansions[e];
      delta_growth[e] = growth[e];

      if (status[e][0] != 0 || status[e][3] != 0)
        fail($sformatf("%s: engine %0d STATUS is %h while idle", label, e, status[e]));
      if (header_known[e] && status[e][1] != header_expect[e])
        fail($sformatf("%s: engine %0d header error flag is %0b, expected %0b", label, e, status[e][1], header_expect[e]));
      if (overflow_must[e] && !status[e][2])
        fail($sformatf("%s: engine %0d list overflow flag is clear after a load of more than %0d defects",
                       label, e, LIST_HANDLES));
      if (!overflow_may[e] && !overflow_must[e] && status[e][2])
        fail($sformatf("%s: engine %0d list overflow flag is set with no window above 12 rounds", label, e));

      if (expansions[e] > growth[e])
        fail($sformatf("%s: engine %0d counted %0d expansions in %0d growth cycles", label, e, expansions[e], growth[e]));
      if (growth[e] < rounds[e])
        fail($sformatf("%s: engine %0d counted %0d growth cycles for %0d rounds", label, e, growth[e], rounds[e]));
      if (rounds[e] == 0 && (expansions[e] != 0 || growth[e] != 0))
        fail($sformatf("%s: engine %0d ran no round but counted %0d expansions and %0d growth cycles",
                       label, e, expansions[e], growth[e]));
    end
    if (window_sum != 16'(maps_sent))
      fail($sformatf("%s: engine WINDOWS add up to %0d, %0d maps were sent", label, window_sum, maps_sent));
    if (round_sum != 16'(rounds_sent))
      fail($sformatf("%s: engine ROUNDS add up to %0d, the cases give %0d", label, round_sum, rounds_sent));

    known = 0;
    foreach (completed[i]) if (completed[i].engine >= 0) known++;
    if (completed.size() != 0 && known == completed.size()) begin
      void'(distribution_fits(0, windows, rounds, status, 1));
    end else if (known == 0 && round_robin) begin
      fits = 0;
      for (int start = 0; start < ENGINES; start++) fits |= distribution_fits(start, windows, rounds, status, 0);
      if (!fits) begin
        fail($sformatf("%s: windows and rounds per engine do not follow the dispatch order", label));
        for (int e = 0; e < ENGINES; e++)
          note($sformatf("  engine %0d: %0d windows, %0d rounds, STATUS %h", e, windows[e], rounds[e], status[e]));
      end
    end else if (batch_flags) begin
      fail($sformatf("%s: header error flags cannot be matched to engines", label));
    end
    batch_flags = 0;
    note($sformatf("%s: %0d windows accepted, %0d maps, %0d rounds; counters checked", label,
                   windows_accepted, maps_sent, rounds_sent));
    completed.delete();
  endtask

  task automatic read_status(int engine, output logic [15:0] status);
    read_register(engine_hop(engine), ENGINE_STATUS_REG, status);
  endtask

  // TRAFFIC

  function automatic window_send queue_window(window_case item, int engine = -1);
    window_send sent;
    sent = new(item, engine, serial_count);
    serial_count++;
    send_queue.push_back(sent);
    return sent;
  endfunction

  function automatic void queue_windows(window_case list [$]);
    foreach (list[i]) void'(queue_window(list[i]));
  endfunction

  task automatic wait_accepted(window_send sent);
    while (!sent.accepted) @(posedge core_clk);
  endtask

  task automatic wait_done(window_send sent);
    while (!sent.done) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (send_queue.size() != 0 || current_window != null || expect_queue.size() != 0) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
  endtask

  window_send steered [ENGINES];

  // Steers one window to an engine through the dispatch mask. The engine is left to finish its last window first,
  // so that the window is dispatched long before the next mask write can reach the dispatcher.
  task automatic send_steered(window_case item, int engine);
    window_send sent;
    if (steered[engine] != null) wait_done(steered[engine]);
    set_mask(16'(1 << engine));
    sent = queue_window(item, engine);
    steered[engine] = sent;
    wait_accepted(sent);
  endtask

  // RESETS

  task automatic core_reset_assert();
    wait (core_pin_request == 0);
    core_pin_request = 1;
    wait (core_pin_request == 0);
  endtask

  task automatic core_reset_release();
    core_pin_request = 2;
    wait (core_pin_request == 0);
  endtask

  task automatic ring_reset_assert();
    ring_pin_request = 1;
    wait (ring_pin_request == 0);
  endtask

  task automatic ring_reset_release();
    ring_pin_request = 2;
    wait (ring_pin_request == 0);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (syn_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("syn_ready did not rise after reset");
        finish_run();
      end
    end
  endtask

  // Both pins are low from time zero.
  task automatic start_run();
    reset_ring_model();
    for (int e = 0; e < ENGINES; e++) reset_flag_expectations(e);
    clear_counter_baseline();
    repeat (6) @(posedge ring_clk);
    ring_reset_release();
    while (core_cycle < 24) @(posedge core_clk);
    core_reset_release();
    wait_ready();
    repeat (4) @(posedge ring_clk);
  endtask

  // REGISTER CHECKS

  logic [15:0] burst_values [$];
  logic [15:0] engine_status [ENGINES];

  // Sends the words back to back and waits for every response; the ring model checks each one.
  task automatic ring_burst(logic [31:0] words [$]);
    ring_word items [$];
    burst_values.delete();
    foreach (words[i]) items.push_back(ring_issue(words[i]));
    foreach (items[i]) begin
      ring_wait(items[i]);
      if (items[i].lost) fail($sformatf("ring word %h got no response", items[i].word));
      burst_values.push_back(items[i].response[15:0]);
    end
  endtask

  task automatic read_statuses();
    logic [31:0] words [$];
    for (int e = 0; e < ENGINES; e++) words.push_back(ring_request(0, engine_hop(e), ENGINE_STATUS_REG, 16'd0));
    ring_burst(words);
    for (int e = 0; e < ENGINES; e++) engine_status[e] = burst_values[e];
  endtask

  task automatic clear_flags(logic [7:0] engines);
    logic [31:0] words [$];
    for (int e = 0; e < ENGINES; e++)
      if (engines[e]) words.push_back(ring_request(1, engine_hop(e), ENGINE_CONTROL_REG, 16'h0001));
    ring_burst(words);
    repeat (8) @(posedge core_clk);
    settle();
    for (int e = 0; e < ENGINES; e++) if (engines[e]) reset_flag_expectations(e);
    read_statuses();
    for (int e = 0; e < ENGINES; e++)
      if (engines[e] && engine_status[e][2:1] != 0)
        fail($sformatf("engine %0d flags still set (STATUS %h) after the CONTROL clear", e, engine_status[e]));
  endtask

  task automatic check_reset_values(string label);
    logic [31:0] words [$];
    words.push_back(ring_request(0, 0, TOP_ID_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_MASK_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_SCRATCH_REG, 16'd0));
    for (int e = 0; e < ENGINES; e++) begin
      words.push_back(ring_request(0, engine_hop(e), ENGINE_ID_REG, 16'd0));
      words.push_back(ring_request(0, engine_hop(e), ENGINE_SCRATCH_REG, 16'd0));
    end
    ring_burst(words);
    if (burst_values[0] != TOP_ID) fail($sformatf("%s: top ID is %h", label, burst_values[0]));
    if (burst_values[1] != 16'h00ff) fail($sformatf("%s: DISPATCH_MASK is %h", label, burst_values[1]));
    if (burst_values[2] != 0) fail($sformatf("%s: top SCRATCH is %h", label, burst_values[2]));
    for (int e = 0; e < ENGINES; e++) begin
      if (burst_values[3 + 2 * e] != ENGINE_ID) fail($sformatf("%s: engine %0d ID is %h", label, e, burst_values[3 + 2 * e]));
      if (burst_values[4 + 2 * e] != 0) fail($sformatf("%s: engine %0d SCRATCH is %h", label, e, burst_values[4 + 2 * e]));
    end
  endtask

  // Writes a distinct value to every SCRATCH back to back and reads them all back.
  task automatic scratch_round(logic [15:0] seed);
    logic [31:0] words [$];
    for (int n = 0; n < NODES; n++)
      words.push_back(ring_request(1, n, n == 0 ? TOP_SCRATCH_REG : ENGINE_SCRATCH_REG, seed ^ 16'(n * 16'h1111)));
    for (int n = 0; n < NODES; n++)
      words.push_back(ring_request(0, n, n == 0 ? TOP_SCRATCH_REG : ENGINE_SCRATCH_REG, 16'd0));
    ring_burst(words);
  endtask

  // TESTS

  window_case workload [$];
  window_case extra [$];

  task automatic print_figures();
    longint expansions;
    longint growth;
    real rate;
    expansions = 0;
    growth = 0;
    for (int e = 0; e < ENGINES; e++) begin
      expansions += delta_expansions[e];
      growth += delta_growth[e];
      note($sformatf("engine %0d: %0d expansions in %0d growth cycles", e, delta_expansions[e], delta_growth[e]));
    end
    rate = growth == 0 ? 0.0 : real'(expansions) / real'(growth);
    if (latency_count == 0) fail("no window completed, no figure");
    $display("FIGURE window_cycles %0d", (latency_sum + latency_count / 2) / (latency_count == 0 ? 1 : latency_count));
    $display("FIGURE expansions_per_cycle %0.3f", rate);
  endtask

  task automatic test_workload();
    load_cases("workload");
    workload = loaded;
    start_run();
    check_counters("after reset");
    latency_sum = 0;
    latency_count = 0;
    queue_windows(workload);
    check_counters("after the workload");
    print_figures();
  endtask

  initial begin : ready_phases
    forever begin
      repeat (400) @(posedge core_clk);
      if (test_name == "backpressure") begin
        edge_ready_percent = random_below(4) == 0 ? 5 : 20 + random_below(81);
        syn_gap_percent = random_below(70);
      end
    end
  end

  task automatic test_backpressure();
    load_cases("workload");
    workload = loaded;
    load_cases("adjacent");
    extra = loaded;
    start_run();
    syn_gap_percent = 30;
    edge_ready_percent = 50;
    for (int i = 0; i < 24; i++) void'(queue_window(workload[i]));
    for (int i = 0; i < 8; i++) void'(queue_window(extra[i]));
    check_counters("after random gaps and grants");
  endtask

  task automatic test_empty();
    load_cases("empty");
    extra = loaded;
    start_run();
    queue_windows(extra);
    queue_windows(extra);
    check_counters("after empty windows back to back");
    edge_ready_percent = 40;
    syn_gap_percent = 20;
    queue_windows(extra);
    check_counters("after empty windows with gaps");
  endtask

  // The merge bursts follow the dense windows in this run as well, because the sign-off bench takes twelve runs
  // at most.
  task automatic test_dense();
    window_case burst [$];
    int exposing [3] = '{1, 5, 9};        // seeds 196 and 403 at R = 4, 193 at R = 6
    load_cases("dense");
    sort_loaded();
    extra = loaded;
    load_cases("merge_burst");
    burst = loaded;
    start_run();
    queue_windows(extra);
    check_counters("after dense windows");
    queue_windows(burst);
    check_counters("after merge bursts");

    // Three of the bursts hold a ready union with U1 empty on their own, so each of them runs in every engine.
    foreach (exposing[k])
      for (int e = 0; e < ENGINES; e++) send_steered(burst[exposing[k]], e);
    check_counters("after merge bursts in every engine", 0);
    set_mask(16'h00ff);
  endtask

  task automatic test_full();
    window_case full [$];
    logic [15:0] status;
    load_cases("full");
    full = loaded;
    load_cases("workload");
    workload = loaded;
    start_run();

    // other engines work behind the full window and wait for its map
    send_steered(full[0], 5);
    set_mask(16'h00df);
    for (int i = 0; i < 12; i++) void'(queue_window(workload[i]));
    set_mask(16'h00ff);
    check_counters("after the full window", 0);

    // CONTROL without bit 0 leaves the flags alone
    write_register(engine_hop(5), ENGINE_CONTROL_REG, 16'hfffe);
    settle();
    read_status(5, status);
    if (status[2] != 1) fail($sformatf("engine 5 overflow flag lost after a CONTROL write without bit 0 (STATUS %h)", status));
    clear_flags(8'h20);

    edge_ready_percent = 50;
    send_steered(workload[12], 5);
    set_mask(16'h00ff);
    check_counters("after a window behind the full window", 0);
  endtask

  task automatic test_adjacent();
    window_case same [$];
    load_cases("adjacent");
    sort_loaded();
    extra = loaded;
    load_cases("sameroot");
    sort_loaded();
    same = loaded;
    start_run();
    queue_windows(extra);
    queue_windows(same);
    check_counters("after adjacent and same-root windows");

    // the small windows back to back through one engine, so that one union unit meets every pattern in turn
    set_mask(16'h0008);
    foreach (extra[i]) if (extra[i].defects <= 8) void'(queue_window(extra[i], 3));
    check_counters("after small adjacent windows on engine 3", 0);
    set_mask(16'h00ff);
  endtask

  task automatic test_formats();
    window_case malformed [$];
    logic [31:0] words [$];
    logic [7:0] flagged;

    load_cases("rounds");
    extra = loaded;
    load_cases("malformed");
    malformed = loaded;
    start_run();

    // windows of 1 to 17 rounds, then the first eight malformed windows, which land one on each engine
    for (int i = 0; i < 17 && i < extra.size(); i++) void'(queue_window(extra[i]));
    for (int base = 0; base < malformed.size(); base += ENGINES) begin
      if (base != 0) begin
        loaded.delete();
        for (int i = base; i < malformed.size(); i++) loaded.push_back(malformed[i]);
        sort_loaded();
        queue_windows(loaded);
      end else begin
        for (int i = 0; i < ENGINES; i++) void'(queue_window(malformed[i]));
      end
      batch_flags = 1;
      check_counters($sformatf("after malformed windows from %0d", base));

      // a CONTROL write without bit 0 keeps the flags
      words.delete();
      flagged = '0;
      for (int e = 0; e < ENGINES; e++) begin
        words.push_back(ring_request(1, engine_hop(e), ENGINE_CONTROL_REG, 16'h0000));
        flagged[e] = engine_status_seen[e][1];
      end
      ring_burst(words);
      settle();
      read_statuses();
      for (int e = 0; e < ENGINES; e++)
        if (engine_status[e][1] != flagged[e])
          fail($sformatf("engine %0d header error flag went from %0b to %0b on a CONTROL write of 0",
                         e, flagged[e], engine_status[e][1]));
      clear_flags(8'hff);
      if (base != 0) break;
    end
  endtask

  task automatic test_out_of_order();
    window_case same [$];
    window_case backlog [$];
    window_case slow;
    window_send later;
    window_send behind;
    logic [15:0] status;

    load_cases("sameroot");
    same = loaded;
    load_cases("workload");
    workload = loaded;
    load_cases("backlog");
    backlog = loaded;

    // many rounds on few defects keep an engine busy without holding the link
    slow = same[0];
    foreach (same[i])
      if (same[i].expected_rounds > slow.expected_rounds
          || (same[i].expected_rounds == slow.expected_rounds && same[i].defects < slow.defects)) slow = same[i];
    start_run();

    // engine 0 holds an old window while seven younger ones finish behind it
    send_steered(slow, 0);
    set_mask(16'h00fe);
    for (int e = 1; e < ENGINES; e++) later = queue_window(workload[e], e);
    behind = queue_window(workload[8], 1);
    wait_accepted(later);
    repeat (400) @(posedge core_clk);
    read_register(0, TOP_STATUS_REG, status);
    read_statuses();
    if (expect_queue.size() == 0 || expect_queue[0].item != slow || expect_queue[0].edge_beat != 0) begin
      fail("the slow window finished before the status check; it cannot show the held maps");
    end else begin
      if (status[7:0] != 8'hff) fail($sformatf("top STATUS is %h while every engine holds a window", status));
      for (int e = 0; e < ENGINES; e++)
        if (engine_status[e][0] != 1)
          fail($sformatf("engine %0d not busy while it holds a window (STATUS %h)", e, engine_status[e]));
      // the syndrome port stage may hold two beats of the next window, no more
      if (behind.beats_accepted > 2)
        fail($sformatf("%0d beats of a ninth window accepted while every enabled engine holds a window",
                       behind.beats_accepted));
    end
    check_counters("after steering around a slow window", 0);
    set_mask(16'h00ff);

    // slow windows on every engine with short ones waiting behind them
    edge_ready_percent = 70;
    queue_windows(backlog);
    check_counters("after the backlog");
  endtask

  task automatic test_ring();
    logic [31:0] words [$];
    logic [31:0] word;
    logic [15:0] value;
    logic [15:0] windows_before;
    window_send held;
    window_send moving;
    window_send timed;
    ring_word probe;
    realtime deadline;

    load_cases("workload");
    workload = loaded;
    start_run();
    check_counters("after reset");
    check_reset_values("after reset");

    // every register of every node after reset
    for (int n = 0; n < NODES; n++)
      for (int r = 0; r < 16; r++) words.push_back(ring_request(0, n, r, 16'd0));
    ring_burst(words);
    if (burst_values[TOP_STATUS_REG] != 0) fail($sformatf("top STATUS is %h after reset", burst_values[TOP_STATUS_REG]));
    if (burst_values[TOP_WINDOWS_IN_REG] != 0 || burst_values[TOP_WINDOWS_OUT_REG] != 0)
      fail("top window counters are not zero after reset");
    for (int n = 1; n < NODES; n++) begin
      if (burst_values[16 * n + ENGINE_STATUS_REG][3:0] != 0)
        fail($sformatf("node %0d STATUS is %h after reset", n, burst_values[16 * n + ENGINE_STATUS_REG]));
      for (int r = ENGINE_WINDOWS_REG; r <= ENGINE_GROWTH_REG; r++)
        if (burst_values[16 * n + r] != 0) fail($sformatf("node %0d register %0d is %h after reset", n, r, burst_values[16 * n + r]));
    end

    edge_ready_percent = 70;
    for (int i = 0; i < 16; i++) void'(queue_window(workload[i]));
    ring_background = 1;

    // writes to every register but the mask and CONTROL, then reads, while windows flow
    words.delete();
    for (int n = 0; n < NODES; n++)
      for (int r = 0; r < 16; r++) begin
        if ((n == 0 && r == TOP_MASK_REG) || (n != 0 && r == ENGINE_CONTROL_REG)) continue;
        word = ring_request(1, n, r, 16'(random_word()));
        word[21:16] = 6'(random_word());
        words.push_back(word);
      end
    for (int n = 0; n < NODES; n++)
      for (int r = 0; r < 16; r++) words.push_back(ring_request(0, n, r, 16'd0));
    ring_burst(words);
    scratch_round(16'hc3a5);

    // dispatch mask and CONTROL
    words.delete();
    words.push_back(ring_request(1, 0, TOP_MASK_REG, 16'h005a));
    words.push_back(ring_request(0, 0, TOP_MASK_REG, 16'd0));
    words.push_back(ring_request(1, 0, TOP_MASK_REG, 16'h00ff));
    for (int e = 0; e < ENGINES; e++)
      words.push_back(ring_request(1, engine_hop(e), ENGINE_CONTROL_REG, 16'(random_word() | 1)));
    ring_burst(words);

    // unclaimed hops, responses and reserved bits
    words.delete();
    for (int k = 0; k < 40; k++) begin
      case (k % 4)
        0: word = ring_request(random_word() & 1, 9 + k % 7, random_below(16), 16'(random_word()));
        1: word = ring_request(0, random_below(NODES), random_below(8), 16'(random_word()));
        2: word = random_word() | 32'h4000_0000;
        default: word = ring_request(1, random_below(NODES), 8 + random_below(8), 16'(random_word()));
      endcase
      if (k % 4 != 2) word[21:16] = 6'(random_word());
      words.push_back(word);
    end
    ring_burst(words);

    // status while windows flow
    read_register(0, TOP_STATUS_REG, value);
    if (value[8] != 0) fail($sformatf("top STATUS %h shows a core reset", value));
    read_statuses();
    for (int e = 0; e < ENGINES; e++)
      if (engine_status[e][3] != 0) fail($sformatf("engine %0d STATUS %h shows a core reset", e, engine_status[e]));

    wait_idle();
    ring_background = 0;
    check_counters("after windows with ring traffic", 0);

    // a zero mask holds the next window until an engine is enabled
    set_mask(16'h0000);
    held = queue_window(workload[16], 3);
    for (int k = 0; k < 300; k++) begin
      @(posedge core_clk);
      if (syn_ready !== 1'b0) fail("syn_ready is high with DISPATCH_MASK 0");
    end
    if (held.beats_accepted != 0) fail($sformatf("%0d beats accepted with DISPATCH_MASK 0", held.beats_accepted));
    set_mask(16'h0008);
    wait_accepted(held);

    // a mask written between the beats of a window leaves it on its engine
    syn_pause_window = queue_window(workload[17], 3);
    syn_pause_beat = 1;
    moving = syn_pause_window;
    wait_accepted(moving);
    set_mask(16'h0040);
    read_register(0, TOP_STATUS_REG, value);
    if (value[7:0] != 8'h08) fail($sformatf("top STATUS is %h while only engine 3 holds a window", value));
    if (moving.beats_accepted != 1) fail($sformatf("%0d beats of the paused window accepted", moving.beats_accepted));
    syn_pause_window = null;
    void'(queue_window(workload[18], 6));
    check_counters("after mask writes around a dispatch", 0);

    // WINDOWS counts a map 2 core cycles plus 4 ring cycles after its last beat, at the node that serves the read
    set_mask(16'h0001);
    read_register(engine_hop(0), ENGINE_WINDOWS_REG, windows_before);
    timed = queue_window(workload[19], 0);
    wait_done(timed);
    deadline = timed.done_time + 4 * core_half + 8 * ring_half;
    do @(posedge ring_clk); while ($realtime + 2 * ring_half * (2 + engine_hop(0)) < deadline);
    probe = ring_issue(ring_request(0, engine_hop(0), ENGINE_WINDOWS_REG, 16'd0));
    ring_wait(probe);
    if (probe.response[15:0] != windows_before + 16'd1)
      fail($sformatf("engine 0 WINDOWS is %0d %0.1f ns after the last map beat, expected %0d",
                     probe.response[15:0], deadline - timed.done_time, windows_before + 16'd1));
    set_mask(16'h00ff);
    check_counters("after the timed counter read", 0);
  endtask

  task automatic test_core_reset();
    window_case dense [$];
    window_case slow;
    window_send loading;
    window_send growing;
    window_send next;
    logic [31:0] words [$];
    longint released;
    ring_word items [$];
    logic [15:0] kept [$];
    logic [15:0] value;
    int number;

    load_cases("dense");
    dense = loaded;
    load_cases("workload");
    workload = loaded;
    slow = dense[0];
    foreach (dense[i]) if (dense[i].defects > slow.defects && dense[i].rounds <= 12) slow = dense[i];
    if (slow.defects < 300) fail("dense cases hold no window slow enough for the mid-load and mid-growth resets");
    start_run();
    scratch_round(16'h1234);
    ring_background = 1;

    // reset while the dense window loads, one defect a cycle
    for (int i = 0; i < 4; i++) void'(queue_window(workload[i]));
    loading = queue_window(slow);
    wait_accepted(loading);
    repeat (100) @(posedge core_clk);
    core_reset_assert();
    next = queue_window(workload[4]);
    for (int i = 5; i < 12; i++) void'(queue_window(workload[i]));
    repeat (10) @(posedge ring_clk);
    words.push_back(ring_request(0, 0, TOP_STATUS_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_WINDOWS_IN_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_WINDOWS_OUT_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_MASK_REG, 16'd0));
    for (int e = 0; e < ENGINES; e++)
      for (int r = ENGINE_STATUS_REG; r <= ENGINE_SCRATCH_REG; r++) words.push_back(ring_request(0, engine_hop(e), r, 16'd0));
    ring_burst(words);
    if (burst_values[0][8] != 1) fail($sformatf("top STATUS %h does not show the core reset", burst_values[0]));
    if (burst_values[1] != 0 || burst_values[2] != 0)
      fail($sformatf("window counters are %0d and %0d during core reset", burst_values[1], burst_values[2]));
    for (int e = 0; e < ENGINES; e++) begin
      if (burst_values[4 + 6 * e][3] != 1 || burst_values[4 + 6 * e][0] != 1)
        fail($sformatf("engine %0d STATUS %h during core reset", e, burst_values[4 + 6 * e]));
      for (int r = 1; r <= 4; r++)
        if (burst_values[4 + 6 * e + r] != 0)
          fail($sformatf("engine %0d register %0d is %0d during core reset", e, r + 1, burst_values[4 + 6 * e + r]));
    end
    core_reset_release();
    released = core_cycle;
    wait_accepted(next);
    note($sformatf("first window after the core reset accepted %0d cycles after the pin rose", next.first_cycle - released));
    repeat (20) @(posedge ring_clk);
    read_register(0, TOP_STATUS_REG, burst_values[0]);
    if (burst_values[0][8] != 0) fail($sformatf("top STATUS %h still shows the core reset", burst_values[0]));
    read_statuses();
    for (int e = 0; e < ENGINES; e++)
      if (engine_status[e][3] != 0) fail($sformatf("engine %0d STATUS %h still shows the core reset", e, engine_status[e]));
    check_counters("after the mid-load reset");

    // shortest reset while the dense window grows
    for (int i = 12; i < 16; i++) void'(queue_window(workload[i]));
    growing = queue_window(slow);
    wait_accepted(growing);
    while (core_cycle < growing.first_cycle + growing.item.defects + 250) @(posedge core_clk);
    if (growing.done || growing.edge_beat != 0) fail("the dense window finished before the reset; the mid-growth case did not run");
    core_reset_assert();
    next = queue_window(workload[16]);
    for (int i = 17; i < 30; i++) void'(queue_window(workload[i]));
    repeat (4) @(posedge core_clk);
    core_reset_release();
    released = core_cycle;
    wait_accepted(next);
    note($sformatf("first window after the short core reset accepted %0d cycles after the pin rose", next.first_cycle - released));
    check_counters("after the mid-growth reset");
    ring_background = 0;

    // maps held in the link stages by a stalled map link, then a reset, and another one during the bank clear
    edge_ready_percent = 0;
    for (int i = 30; i < 42; i++) void'(queue_window(workload[i]));
    while (windows_accepted < ENGINES) @(posedge core_clk);
    repeat (600) @(posedge core_clk);
    if (edge_valid !== 1'b1) fail("no map beat waits on the stalled map link before the reset");
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    core_reset_release();
    edge_ready_percent = 100;
    repeat (CLEAR_CYCLES / 2) @(posedge core_clk);
    core_reset_assert();
    next = queue_window(workload[42]);
    repeat (4) @(posedge core_clk);
    core_reset_release();
    wait_accepted(next);
    check_counters("after resets with maps held and during the clear");

    // counter reads back to back across the fall of the pin, each the kept count or zero
    kept.delete();
    kept.push_back(16'(windows_accepted));
    kept.push_back(16'(maps_sent));
    kept.push_back(base_windows[0]);
    kept.push_back(base_rounds[0]);
    kept.push_back(base_expansions[0]);
    kept.push_back(base_growth[0]);
    items.delete();
    for (int k = 0; k < 18; k++) begin
      number = k % 6 < 2 ? TOP_WINDOWS_IN_REG + k % 6 : ENGINE_WINDOWS_REG + k % 6 - 2;
      items.push_back(ring_issue(ring_request(0, k % 6 < 2 ? 0 : engine_hop(0), number, 16'd0)));
    end
    while (!items[5].sent) @(posedge ring_clk);
    core_reset_assert();
    foreach (items[k]) begin
      ring_wait(items[k]);
      value = items[k].response[15:0];
      if (value != kept[k % 6] && value != 0)
        fail($sformatf("counter read %h across the core reset returned %0d, kept %0d", items[k].word, value, kept[k % 6]));
    end
    if (items[0].response[15:0] != kept[0] || items[17].response[15:0] != 0)
      fail($sformatf("counter reads across the core reset began at %0d and ended at %0d, expected %0d and 0",
                     items[0].response[15:0], items[17].response[15:0], kept[0]));
    repeat (6) @(posedge core_clk);
    core_reset_release();
    wait_ready();
  endtask

  // Each trial resets the ring and sends three reads back to back from the third edge after the pin rises, so that
  // every word is read on that edge once.
  task automatic ring_reset_kept_reads();
    logic [31:0] words [$];
    logic [15:0] kept [$];
    ring_word probes [$];
    ring_word item;
    logic [31:0] word;
    int count;

    words.push_back(ring_request(0, engine_hop(0), ENGINE_STATUS_REG, 16'd0));
    for (int r = ENGINE_WINDOWS_REG; r <= ENGINE_GROWTH_REG; r++) words.push_back(ring_request(0, engine_hop(0), r, 16'd0));
    words.push_back(ring_request(0, 0, TOP_WINDOWS_IN_REG, 16'd0));
    words.push_back(ring_request(0, 0, TOP_WINDOWS_OUT_REG, 16'd0));
    words.push_back(ring_request(0, engine_hop(1), ENGINE_WINDOWS_REG, 16'd0));
    words.push_back(ring_request(0, engine_hop(4), ENGINE_STATUS_REG, 16'd0));
    ring_burst(words);
    kept = burst_values;
    if (kept[0] != 16'h0002) fail($sformatf("engine 0 STATUS is %h before the ring resets, expected 0002", kept[0]));
    for (int k = 1; k < 7; k++)
      if (kept[k] == 0) fail($sformatf("ring word %h reads zero before the ring resets", words[k]));

    count = words.size();
    for (int k = 0; k < count; k++) begin
      ring_reset_assert();
      repeat (6) @(posedge ring_clk);
      probes.delete();
      for (int j = 0; j < 3; j++) begin
        item = new(words[(k + j) % count]);
        probes.push_back(item);
        ring_probes.push_back(item);
      end
      ring_reset_release();
      foreach (probes[j]) begin
        ring_wait(probes[j]);
        word = probes[j].word;
        if (probes[j].lost)
          fail($sformatf("read of hop %0d register %0d on edge %0d after the ring reset got no response",
                         word[29:26], word[25:22], 3 + j));
        else if (probes[j].response[15:0] != kept[(k + j) % count])
          fail($sformatf("read of hop %0d register %0d on edge %0d after the ring reset returned %h, kept %h",
                         word[29:26], word[25:22], 3 + j, probes[j].response[15:0], kept[(k + j) % count]));
      end
    end
  endtask

  // CONTROL writes to hops 8 down to 2 on consecutive edges, the pin falling after the hop 3 write, so that every
  // write reaches its engine on the fourth edge after the pin falls, in the engine's first cycle of ring reset.
  task automatic ring_reset_lost_writes();
    ring_word writes [$];

    read_statuses();
    for (int e = 1; e < ENGINES; e++)
      if (engine_status[e] != 16'h0002)
        fail($sformatf("engine %0d STATUS is %h before the ring reset, expected 0002", e, engine_status[e]));

    for (int hop = 8; hop >= 2; hop--) writes.push_back(ring_issue(ring_request(1, hop, ENGINE_CONTROL_REG, 16'h0001)));
    while (!writes[5].sent) @(posedge ring_clk);
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring_reset_release();
    foreach (writes[i]) begin
      ring_wait(writes[i]);
      if (!writes[i].lost) fail($sformatf("CONTROL write %h got a response through the ring reset", writes[i].word));
    end

    repeat (8) @(posedge core_clk);
    settle();
    read_statuses();
    for (int e = 1; e < ENGINES; e++)
      if (engine_status[e] != 16'h0002)
        fail($sformatf("engine %0d (hop %0d) STATUS is %h after a CONTROL write in its first cycle of ring reset, expected 0002",
                       e, engine_hop(e), engine_status[e]));
  endtask

  task automatic test_ring_reset();
    window_case malformed [$];
    ring_word probe;
    ring_word flight [$];
    logic [15:0] value;
    logic [15:0] held_before [ENGINES];
    int flagged;
    int clean;

    load_cases("workload");
    workload = loaded;
    load_cases("malformed");
    malformed = loaded;
    start_run();

    // core flags and counters that the ring reset must leave alone
    flagged = -1;
    clean = -1;
    foreach (malformed[i]) begin
      if (flagged < 0 && malformed[i].field == 0) flagged = i;
      if (clean < 0 && !malformed[i].header_error && malformed[i].expected_rounds != 0) clean = i;
    end
    if (flagged < 0 || clean < 0) begin
      fail("malformed cases hold no window with round count 0 or none without a header error");
    end else begin
      // one window for each engine in dispatch order, all engines free
      for (int e = 0; e < ENGINES; e++) void'(queue_window(malformed[flagged], e));
      wait_idle();
      for (int e = 0; e < ENGINES; e++) void'(queue_window(malformed[clean], e));
      wait_idle();
    end
    settle();
    ring_reset_kept_reads();
    ring_reset_lost_writes();

    set_mask(16'h000f);
    scratch_round(16'h5aa5);
    check_counters("before the ring reset", 0);
    for (int e = 0; e < ENGINES; e++) read_register(engine_hop(e), ENGINE_WINDOWS_REG, held_before[e]);

    edge_ready_percent = 80;
    for (int i = 0; i < 40; i++) void'(queue_window(workload[i]));
    ring_background_writes = 0;
    ring_background = 1;
    while (maps_sent < 16) @(posedge core_clk);
    for (int e = 4; e < ENGINES; e++) begin
      read_register(engine_hop(e), ENGINE_WINDOWS_REG, value);
      if (value != held_before[e]) fail($sformatf("engine %0d took a window that DISPATCH_MASK 000f excludes", e));
    end

    // words in flight when the reset comes are lost
    for (int k = 0; k < 8; k++) flight.push_back(ring_issue(ring_request(0, k, 0, 16'd0)));
    while (!flight[7].sent) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    probe = new(ring_request(0, engine_hop(4), ENGINE_SCRATCH_REG, 16'd0));
    ring_probes.push_back(probe);
    ring_reset_release();
    ring_wait(probe);
    if (probe.lost) fail("a ring word sent in the first cycle after the ring reset got no response");
    foreach (flight[i]) ring_wait(flight[i]);

    check_reset_values("after the ring reset");
    read_status(0, value);
    if (value[1] != 1) fail($sformatf("engine 0 header error flag lost in the ring reset (STATUS %h)", value));

    wait_idle();
    ring_background = 0;
    for (int e = 4; e < ENGINES; e++) begin
      read_register(engine_hop(e), ENGINE_WINDOWS_REG, value);
      if (value == held_before[e]) fail($sformatf("engine %0d took no window after the ring reset restored the mask", e));
    end
    check_counters("after the ring reset", 0);
    clear_flags(8'h01);
  endtask

  task automatic test_scan_reset();
    window_case dense [$];
    window_case slow;
    window_send growing;
    window_send next;
    ring_word probe;
    real saved_half;

    load_cases("dense");
    dense = loaded;
    load_cases("workload");
    workload = loaded;
    slow = dense[0];
    foreach (dense[i]) if (dense[i].defects > slow.defects && dense[i].rounds <= 12) slow = dense[i];
    start_run();
    scratch_round(16'h0ff0);
    set_mask(16'h00f7);
    ring_background = 1;

    for (int i = 0; i < 6; i++) void'(queue_window(workload[i]));
    growing = queue_window(slow);
    for (int i = 6; i < 10; i++) void'(queue_window(workload[i]));
    wait_accepted(growing);
    while (core_cycle < growing.first_cycle + growing.item.defects + 250) @(posedge core_clk);
    if (growing.done || growing.edge_beat != 0) fail("the dense window finished before the shift; it did not shift mid-growth");

    // shift random data with both clocks at 10 ns; nothing on the outputs means anything now
    @(negedge core_clk);
    core_judge = 0;
    ring_judge = 0;
    syn_hold = 1;
    ring_hold = 1;
    ring_background = 0;
    expect_queue.delete();
    send_queue.delete();
    saved_half = core_half;
    core_half = 5.0;
    @(negedge core_clk);
    note("shift starts");
    scan_en = 1;
    for (int k = 0; k < 300; k++) begin
      @(negedge core_clk);
      scan_in = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    end
    // The state after a shift is arbitrary, so the core reset is asserted before scan_en falls. Scan flops load their
    // scan input while scan_en is high, so the reset acts from the first edge after it falls.
    core_reset_assert();
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 0;
    scan_in = '0;
    core_half = saved_half;
    note("shift ends");
    repeat (20) @(posedge core_clk);

    // then a window and a ring word in the first cycle each takes
    syn_hold = 0;
    next = queue_window(workload[10]);
    for (int i = 11; i < 24; i++) void'(queue_window(workload[i]));
    repeat (2) @(posedge ring_clk);
    ring_flight.delete();
    ring_send_queue.delete();
    ring_hold = 0;
    ring_reset_assert();
    repeat (5) @(posedge ring_clk);
    probe = new(ring_request(0, engine_hop(7), ENGINE_ID_REG, 16'd0));
    ring_probes.push_back(probe);
    ring_reset_release();
    repeat (3) @(posedge ring_clk);
    core_reset_release();
    ring_wait(probe);
    if (probe.lost) fail("a ring word sent in the first cycle after the ring reset got no response");
    wait_accepted(next);
    for (int e = 0; e < ENGINES; e++) reset_flag_expectations(e);
    check_reset_values("after scan and resets");
    check_counters("after scan and resets");
  endtask

  task automatic test_long_list();
    window_case item;
    load_cases("long_list");
    item = loaded[0];
    start_run();
    check_counters("after reset", 0);
    send_steered(item, 0);
    check_counters("after the long-list window", 0);
    note($sformatf("engine 0: %0d rounds, %0d expansions in %0d growth cycles", item.expected_rounds,
                   delta_expansions[0], delta_growth[0]));
    set_mask(16'h00ff);
  endtask

  task automatic test_merge_burst();
    load_cases("merge_burst");
    extra = loaded;
    start_run();
    queue_windows(extra);
    check_counters("after merge bursts");
  endtask

  // CROSSING SWEEP

  // Run apart from the sign-off bench, with the synchronizer model of tb/crossing that gives every input bit its
  // own wire delay. Each trial places a rising edge of core_clk at a new offset from a ring edge, 0.1 ns further
  // on, then drops core_rst_n there while a counter is read on every ring edge around the reset.
  task automatic test_crossing_reset();
    window_case quick;
    ring_word items [$];
    logic [15:0] value;
    real core_period;
    real saved_half;
    real offset;
    real target;
    real shift;
    int trials;
    int hop;
    int number;

    load_cases("empty");
    quick = loaded[0];
    foreach (loaded[i]) if (loaded[i].beats_in + loaded[i].beats_out < quick.beats_in + quick.beats_out) quick = loaded[i];
    if (!$value$plusargs("trials=%d", trials)) trials = 100;
    start_run();
    set_mask(16'h0001);
    @(posedge core_clk);
    offset = $realtime;
    @(posedge core_clk);
    core_period = $realtime - offset;
    saved_half = core_half;

    for (int trial = 0; trial < trials; trial++) begin
      // five maps from engine 0, Gray 0111 in every counter read
      for (int i = 0; i < 5; i++) void'(queue_window(quick, 0));
      wait_idle();
      settle();

      // ten reads from three edges before the offset edge
      hop = trial % 3 == 0 ? engine_hop(0) : 0;
      number = trial % 3 == 0 ? ENGINE_WINDOWS_REG : trial % 3 == 1 ? TOP_WINDOWS_IN_REG : TOP_WINDOWS_OUT_REG;
      @(posedge ring_clk);
      items.delete();
      for (int k = 0; k < 10; k++) items.push_back(ring_issue(ring_request(0, hop, number, 16'd0)));
      repeat (3) @(posedge ring_clk);

      // The low phase after the next core_clk edge is stretched, so that the core edges fall on the target. The
      // new half period is set between edges to avoid a race with the clock process.
      offset = 0.1 * (trial % 100);
      target = $realtime + 2 * ring_half + offset;
      @(posedge core_clk);
      shift = target - $realtime;
      shift = shift - core_period * $floor(shift / core_period);
      #(0.2);
      core_half = saved_half + shift;
      @(negedge core_clk);
      #(0.1);
      core_half = saved_half;
      while ($realtime < target - 0.05) @(posedge core_clk);
      core_reset_assert();

      foreach (items[k]) begin
        ring_wait(items[k]);
        value = items[k].response[15:0];
        if (value != 16'd5 && value != 16'd0)
          fail($sformatf("trial %0d, core reset %0.1f ns after a ring edge: hop %0d register %0d read %0d in word %0d of 10, expected 5 or 0",
                         trial, offset, hop, number, value, k));
      end
      if (items[0].response[15:0] != 16'd5 || items[9].response[15:0] != 16'd0)
        fail($sformatf("trial %0d: reads began at %0d and ended at %0d, expected 5 and 0", trial,
                       items[0].response[15:0], items[9].response[15:0]));
      repeat (6) @(posedge core_clk);
      core_reset_release();
    end
    note($sformatf("crossing sweep: %0d core resets from 0.0 to %0.1f ns after a ring edge", trials, 0.1 * ((trials - 1) % 100)));
  endtask

  // WATCHDOG

  longint limit_ns = 60000;

  initial begin : watchdog
    #1;
    forever begin
      @(posedge core_clk);
      if (error_count >= 30) finish_run();
      if ((send_queue.size() != 0 || expect_queue.size() != 0 || current_window != null)
          && core_cycle - last_progress > 20000) begin
        fail($sformatf("no link transfer for 20000 cycles: %0d windows queued, %0d outstanding",
                       send_queue.size(), expect_queue.size()));
        finish_run();
      end
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: %s ran past %0d ns", test_name, limit_ns));
        finish_run();
      end
    end
  end

  // MAIN

  bit test_go = 0;
  bit test_done = 0;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_backpressure
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin : run_empty
    wait (test_go);
    if (test_name == "empty") begin
      test_empty();
      test_done = 1;
    end
  end

  initial begin : run_dense
    wait (test_go);
    if (test_name == "dense") begin
      test_dense();
      test_done = 1;
    end
  end

  initial begin : run_full
    wait (test_go);
    if (test_name == "full") begin
      test_full();
      test_done = 1;
    end
  end

  initial begin : run_adjacent
    wait (test_go);
    if (test_name == "adjacent") begin
      test_adjacent();
      test_done = 1;
    end
  end

  initial begin : run_formats
    wait (test_go);
    if (test_name == "formats") begin
      test_formats();
      test_done = 1;
    end
  end

  initial begin : run_out_of_order
    wait (test_go);
    if (test_name == "out_of_order") begin
      test_out_of_order();
      test_done = 1;
    end
  end

  initial begin : run_ring
    wait (test_go);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin : run_core_reset
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin : run_ring_reset
    wait (test_go);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_done = 1;
    end
  end

  initial begin : run_scan_reset
    wait (test_go);
    if (test_name == "scan_reset") begin
      test_scan_reset();
      test_done = 1;
    end
  end

  initial begin : run_merge_burst
    wait (test_go);
    if (test_name == "merge_burst") begin
      test_merge_burst();
      test_done = 1;
    end
  end

  initial begin : run_long_list
    wait (test_go);
    if (test_name == "long_list") begin
      test_long_list();
      test_done = 1;
    end
  end

  initial begin : run_crossing_reset
    wait (test_go);
    if (test_name == "crossing_reset") begin
      test_crossing_reset();
      test_done = 1;
    end
  end

  initial begin : main
    real period;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cases=%s", case_dir));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("limit_ns=%d", limit_ns));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, 2 * core_half, 2 * ring_half));

    // one process per test keeps each expansion separate
    if (!(test_name == "workload" || test_name == "backpressure" || test_name == "empty" || test_name == "dense" || test_name == "full" || test_name == "adjacent" || test_name == "formats" || test_name == "out_of_order" || test_name == "ring" || test_name == "core_reset" || test_name == "ring_reset" || test_name == "scan_reset" || test_name == "merge_burst" || test_name == "long_list" || test_name == "crossing_reset")) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_go = 1;
    wait (test_done);
    wait_idle();
    settle();
    finish_run();
  end

endmodule
