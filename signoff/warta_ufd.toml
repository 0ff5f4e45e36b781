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
