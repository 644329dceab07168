include = "signoff/tru_slice.limits.toml"
design = "designs/tru_slice.json"

[files]
synth = "build/tru_slice/1_synth.v"
odb = "build/tru_slice/6_final.odb"
gds = "build/tru_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
