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
output_ns = [-0.003, 0.775]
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

# bit 3 of a result's status is always 0, since a slice reports only ACCEPT, CEILING and PARITY
[[allow]]
what = "constant_output"
names = ["res0_data[18]", "res1_data[18]"]
reason = "a slice answers a grant with ACCEPT, CEILING or PARITY only, so status bit 3 is tied to 0; the top holds it by case analysis"

# the page limit of the broadcast configuration is the filter's
[[allow]]
what = "unread_input"
names = ["cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]"]
reason = "cfg_data carries the whole configuration to every partition; a slice uses only the count ceiling (bits 14:0), and the page limit (bits 29:15) is checked in the filter"

# hand-off views committed for chip integration, from make commit-views
[[rebuilt]]
committed = "views/tru_slice.lef"
built = "build/tru_slice/handoff/tru_slice.lef"

[[rebuilt]]
committed = "views/tru_slice_*.lib"
built = "build/tru_slice/handoff/tru_slice_*.lib"
