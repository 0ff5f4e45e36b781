include = "signoff/warta_ufd.limits.toml"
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
lef = "build/ufd_engine/ufd_engine.lef"
gds = "build/ufd_engine/6_final.gds"
lib = { slow = "build/ufd_engine/ufd_engine_slow.lib", fast = "build/ufd_engine/ufd_engine_fast.lib", typical = "build/ufd_engine/ufd_engine_typical.lib" }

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
