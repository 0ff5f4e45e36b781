include = "signoff/ufd_engine.limits.toml"
design = "designs/ufd_engine.json"

[files]
synth = "build/ufd_engine/1_synth.v"
odb = "build/ufd_engine/6_final.odb"
gds = "build/ufd_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufd_engine.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, in functional mode scan_en is 0"

# PORT BUDGETS
# The partition's own budgets, derived in doc/floorplan_notes.rst from the top's link stages and wires.
[[timing.port]]
name = ["ring_*", "scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# COVERAGE
[[coverage.exclude]]
module = "ufd_engine_ctrl"
text = ["phase_next = CLEAR"]
reason = "phase is reset to CLEAR and otherwise loads phase_next, which every case item sets to one of the eleven enumerated phases, so codes 11 to 15 never occur and the default item is unreachable"

[[coverage.exclude]]
module = "ufd_streamer"
text = ["default: begin"]
reason = "state is reset to IDLE and every case item loads one of the six enumerated states, so codes 6 and 7 never occur and the default item of the state case is unreachable"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["syn_data[125]", "syn_data[126]", "syn_data[127]"]
reason = "bits 127 to 125 of a syndrome beat are ignored by the interface"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["busy", "core_rst_n_q", "u_ring_slice.header_flag", "u_ring_slice.overflow_flag", "u_ring_slice.clear_toggle", "u_ring_slice.g_counter[*].gray", "u_ring_slice.g_counter[*].count"]
reason = "status levels and the clear toggle cross through ufd_sync; the counters cross in Gray code, and synthesis shares the Gray code's top bit with the binary count's; a core reset clears every Gray bit of a counter on one edge, one core cycle (1.111 ns) after the reset bit (core_rst_n_q) leaves beside them, and the ring side reads a counter as zero while it sees that bit; with each bit's wire bounded to 1.0 ns by set_max_delay, a ring edge that samples a cleared Gray bit has the reset bit settled at its first stage, within 111 ps less the clock skew between the reset flop and the counter flops, so a read returns the kept count or zero (make crossing-sim)"
