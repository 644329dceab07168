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

# the free-context prefix count saturates only with eight or more contexts
[[coverage.exclude]]
module = "tru_filter_context"
text = ["sum > 4'd7 ? 3'd7 : sum[2:0]"]
reason = "with six contexts the two windows that each step adds hold at most six free contexts together, so the sum never exceeds 7. The clamp serves builds with eight or more contexts."
