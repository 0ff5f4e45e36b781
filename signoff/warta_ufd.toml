include = ["signoff/warta_ufd.limits.toml", "signoff/warta_ufd.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/warta_ufd/1_synth.v"
odb = "build/warta_ufd/6_final.odb"
gds = "build/warta_ufd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/warta_ufd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warta_ufd.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "ufd_engine"
lef = "build/ufd_engine/abstract/ufd_engine.lef"
gds = "build/ufd_engine/6_final.gds"
lib = { slow = "build/ufd_engine/abstract/ufd_engine_ss.lib", fast = "build/ufd_engine/abstract/ufd_engine_ff.lib", typical = "build/ufd_engine/abstract/ufd_engine_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, in functional mode scan_en is 0"

# PORT BUDGETS
# Scan ports in functional mode, where the locked budgets do not reach them: the core chains take the syndrome
# link's budget and the ring chains the ring's.
[[timing.port]]
name = ["scan_in[19]", "scan_in[39]", "scan_in[59]", "scan_in[79]", "scan_in[99]", "scan_in[119]", "scan_in[139]", "scan_in[159]", "scan_in[179]", "scan_out[19]", "scan_out[39]", "scan_out[59]", "scan_out[79]", "scan_out[99]", "scan_out[119]", "scan_out[139]", "scan_out[159]", "scan_out[179]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# COVERAGE
[[coverage.exclude]]
module = "ufd_engine_ctrl"
text = ["phase_next = CLEAR"]
reason = "phase is reset to CLEAR and otherwise loads phase_next, which every case item sets to one of the eleven enumerated phases, so codes 11 to 15 never occur and the default item is unreachable"

[[coverage.exclude]]
module = "ufd_streamer"
text = ["default: begin"]
reason = "state is reset to IDLE and every case item loads one of the six enumerated states, so codes 6 and 7 never occur and the default item of the state case is unreachable"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.meta", "u_ring_reset_sync.meta"]
modes = ["func"]
reason = "each raw reset pin is sampled only by the first flop of its ufd_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst", "holding", "dispatch_mask", "u_collect.windows_out_gray", "u_collect.windows_out[15]", "u_dispatch.windows_in_gray", "u_dispatch.windows_in[15]"]
reason = "status levels and the dispatch mask cross bit by bit through ufd_sync; the window counters cross in Gray code, and synthesis shares the Gray code's top bit with the binary count's; a core reset clears every Gray bit of a counter on one edge, one core cycle (1.111 ns) after the reset bit (core_rst) leaves beside them, and the ring side reads a counter as zero while it sees that bit; with each bit's wire bounded to 1.0 ns by set_max_delay, a ring edge that samples a cleared Gray bit has the reset bit settled at its first stage, within 111 ps less the clock skew between the reset flop and the counter flops, so a read returns the kept count or zero (make crossing-sim)"
