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
input_ns = [0.01, 0.775]
output_ns = [-0.003, 0.775]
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

# bits that the request format leaves unused
[[allow]]
what = "unread_input"
names = ["req0_msg[4]", "req0_msg[5]", "req0_msg[6]", "req0_msg[7]", "req0_msg[24]", "req0_msg[25]", "req0_msg[26]", "req0_msg[27]", "req0_msg[28]", "req0_msg[29]", "req0_msg[30]", "req0_msg[31]", "req0_msg[46]", "req0_msg[47]", "req0_msg[62]", "req0_msg[63]", "req0_msg[72]", "req0_msg[73]", "req0_msg[74]", "req0_msg[75]", "req0_msg[76]", "req0_msg[77]", "req0_msg[78]", "req0_msg[79]", "req0_msg[80]", "req0_msg[81]", "req0_msg[82]", "req0_msg[83]", "req0_msg[84]", "req0_msg[85]", "req0_msg[86]", "req0_msg[87]", "req0_msg[88]", "req0_msg[89]", "req0_msg[90]", "req0_msg[91]", "req0_msg[92]", "req0_msg[93]", "req0_msg[94]", "req0_msg[95]", "req1_msg[4]", "req1_msg[5]", "req1_msg[6]", "req1_msg[7]", "req1_msg[24]", "req1_msg[25]", "req1_msg[26]", "req1_msg[27]", "req1_msg[28]", "req1_msg[29]", "req1_msg[30]", "req1_msg[31]", "req1_msg[46]", "req1_msg[47]", "req1_msg[62]", "req1_msg[63]", "req1_msg[72]", "req1_msg[73]", "req1_msg[74]", "req1_msg[75]", "req1_msg[76]", "req1_msg[77]", "req1_msg[78]", "req1_msg[79]", "req1_msg[80]", "req1_msg[81]", "req1_msg[82]", "req1_msg[83]", "req1_msg[84]", "req1_msg[85]", "req1_msg[86]", "req1_msg[87]", "req1_msg[88]", "req1_msg[89]", "req1_msg[90]", "req1_msg[91]", "req1_msg[92]", "req1_msg[93]", "req1_msg[94]", "req1_msg[95]", "req2_msg[4]", "req2_msg[5]", "req2_msg[6]", "req2_msg[7]", "req2_msg[24]", "req2_msg[25]", "req2_msg[26]", "req2_msg[27]", "req2_msg[28]", "req2_msg[29]", "req2_msg[30]", "req2_msg[31]", "req2_msg[46]", "req2_msg[47]", "req2_msg[62]", "req2_msg[63]", "req2_msg[72]", "req2_msg[73]", "req2_msg[74]", "req2_msg[75]", "req2_msg[76]", "req2_msg[77]", "req2_msg[78]", "req2_msg[79]", "req2_msg[80]", "req2_msg[81]", "req2_msg[82]", "req2_msg[83]", "req2_msg[84]", "req2_msg[85]", "req2_msg[86]", "req2_msg[87]", "req2_msg[88]", "req2_msg[89]", "req2_msg[90]", "req2_msg[91]", "req2_msg[92]", "req2_msg[93]", "req2_msg[94]", "req2_msg[95]", "req3_msg[4]", "req3_msg[5]", "req3_msg[6]", "req3_msg[7]", "req3_msg[24]", "req3_msg[25]", "req3_msg[26]", "req3_msg[27]", "req3_msg[28]", "req3_msg[29]", "req3_msg[30]", "req3_msg[31]", "req3_msg[46]", "req3_msg[47]", "req3_msg[62]", "req3_msg[63]", "req3_msg[72]", "req3_msg[73]", "req3_msg[74]", "req3_msg[75]", "req3_msg[76]", "req3_msg[77]", "req3_msg[78]", "req3_msg[79]", "req3_msg[80]", "req3_msg[81]", "req3_msg[82]", "req3_msg[83]", "req3_msg[84]", "req3_msg[85]", "req3_msg[86]", "req3_msg[87]", "req3_msg[88]", "req3_msg[89]", "req3_msg[90]", "req3_msg[91]", "req3_msg[92]", "req3_msg[93]", "req3_msg[94]", "req3_msg[95]"]
reason = "the request message leaves bits 7:4, 31:24, 47:46, 63:62 and 95:72 unused, and the unit ignores them (Translation retirement unit: interface, section Request); the filter reads the opcode, tag, pages, register index and value"

# hand-off views committed for chip integration, from make commit-views
[[rebuilt]]
committed = "views/tru_filter.lef"
built = "build/tru_filter/handoff/tru_filter.lef"

[[rebuilt]]
committed = "views/tru_filter_*.lib"
built = "build/tru_filter/handoff/tru_filter_*.lib"
