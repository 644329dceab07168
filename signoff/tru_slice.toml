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

# partition boundary budget, one set for every placed copy
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.02, 0.775]
output_ns = [0.0, 0.775]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# a scan pending at a gap of 15 is always forced, so the gap never holds there
[[coverage.exclude]]
module = "tru_slice_pipe"
text = ["else if (scan_gap != 4'd15)"]
reason = "a pending scan at scan_gap 15 always sets scan_force, and scans pend only after initialization, so take_scan clears the gap in that cycle and the hold arm is never reached."
