include = "signoff/tru.limits.toml"
design = "designs/tru.json"

[files]
synth = "build/tru/1_synth.v"
odb = "build/tru/6_final.odb"
gds = "build/tru/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru.shift.sdc"]

# drivers and loads of every top port (the budgets are the specification's)
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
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

[[mutants.keep]]
module = "tru_clock_gate"
reason = "the root clock gate is the kit's latch-based ICG cell, whose edge behaviour the mutant simulation must keep as the cell model gives it"

[[macro]]
name = "tru_slice"
lef = "build/tru_slice/views/tru_slice.lef"
gds = "build/tru_slice/6_final.gds"
lib = { slow = "build/tru_slice/views/tru_slice_SS.lib", typical = "build/tru_slice/views/tru_slice_TT.lib", fast = "build/tru_slice/views/tru_slice_FF.lib" }

[[macro]]
name = "tru_filter"
lef = "build/tru_filter/views/tru_filter.lef"
gds = "build/tru_filter/6_final.gds"
lib = { slow = "build/tru_filter/views/tru_filter_SS.lib", typical = "build/tru_filter/views/tru_filter_TT.lib", fast = "build/tru_filter/views/tru_filter_FF.lib" }

# a scan pending at a gap of 15 is always forced, so the gap never holds there
[[coverage.exclude]]
module = "tru_slice_pipe"
text = ["else if (scan_gap != 4'd15)"]
reason = "a pending scan at scan_gap 15 always sets scan_force, and scans pend only after initialization, so take_scan clears the gap in that cycle and the hold arm is never reached."

# the free-context prefix count saturates only with eight or more contexts
[[coverage.exclude]]
module = "tru_filter_context"
text = ["sum > 4'd7 ? 3'd7 : sum[2:0]"]
reason = "with six contexts the two windows that each step adds hold at most six free contexts together, so the sum never exceeds 7. The clamp serves builds with eight or more contexts."
