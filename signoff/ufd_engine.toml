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
