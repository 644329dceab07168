include = "signoff/tru_filter.limits.toml"
design = "designs/tru_filter.json"

[files]
synth = "build/tru_filter/1_synth.v"
odb = "build/tru_filter/6_final.odb"
gds = "build/tru_filter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_filter.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
