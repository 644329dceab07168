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

# response bits that the format leaves 0, and the context field's top bit with six contexts
[[allow]]
what = "constant_output"
names = ["rsp0_msg[27]", "rsp0_msg[28]", "rsp0_msg[29]", "rsp0_msg[30]", "rsp0_msg[31]", "rsp0_msg[47]", "rsp0_msg[48]", "rsp0_msg[49]", "rsp0_msg[50]", "rsp0_msg[51]", "rsp0_msg[52]", "rsp0_msg[53]", "rsp0_msg[54]", "rsp0_msg[55]", "rsp0_msg[56]", "rsp0_msg[57]", "rsp0_msg[58]", "rsp0_msg[59]", "rsp0_msg[60]", "rsp0_msg[61]", "rsp0_msg[62]", "rsp0_msg[63]", "rsp1_msg[27]", "rsp1_msg[28]", "rsp1_msg[29]", "rsp1_msg[30]", "rsp1_msg[31]", "rsp1_msg[47]", "rsp1_msg[48]", "rsp1_msg[49]", "rsp1_msg[50]", "rsp1_msg[51]", "rsp1_msg[52]", "rsp1_msg[53]", "rsp1_msg[54]", "rsp1_msg[55]", "rsp1_msg[56]", "rsp1_msg[57]", "rsp1_msg[58]", "rsp1_msg[59]", "rsp1_msg[60]", "rsp1_msg[61]", "rsp1_msg[62]", "rsp1_msg[63]", "rsp2_msg[27]", "rsp2_msg[28]", "rsp2_msg[29]", "rsp2_msg[30]", "rsp2_msg[31]", "rsp2_msg[47]", "rsp2_msg[48]", "rsp2_msg[49]", "rsp2_msg[50]", "rsp2_msg[51]", "rsp2_msg[52]", "rsp2_msg[53]", "rsp2_msg[54]", "rsp2_msg[55]", "rsp2_msg[56]", "rsp2_msg[57]", "rsp2_msg[58]", "rsp2_msg[59]", "rsp2_msg[60]", "rsp2_msg[61]", "rsp2_msg[62]", "rsp2_msg[63]", "rsp3_msg[27]", "rsp3_msg[28]", "rsp3_msg[29]", "rsp3_msg[30]", "rsp3_msg[31]", "rsp3_msg[47]", "rsp3_msg[48]", "rsp3_msg[49]", "rsp3_msg[50]", "rsp3_msg[51]", "rsp3_msg[52]", "rsp3_msg[53]", "rsp3_msg[54]", "rsp3_msg[55]", "rsp3_msg[56]", "rsp3_msg[57]", "rsp3_msg[58]", "rsp3_msg[59]", "rsp3_msg[60]", "rsp3_msg[61]", "rsp3_msg[62]", "rsp3_msg[63]"]
reason = "rspN_msg carries the context in bits 27:24 and the count in bits 46:32, and other bits are 0 (Translation retirement unit: interface, section Response); with CONTEXTS = 6 the context fits in bits 26:24, so bit 27 is 0 too"

# completion mask bits of contexts that do not exist, and the bits above the masks
[[allow]]
what = "constant_output"
names = ["cpl_msg[6]", "cpl_msg[7]", "cpl_msg[8]", "cpl_msg[9]", "cpl_msg[10]", "cpl_msg[11]", "cpl_msg[12]", "cpl_msg[13]", "cpl_msg[14]", "cpl_msg[15]", "cpl_msg[22]", "cpl_msg[23]", "cpl_msg[24]", "cpl_msg[25]", "cpl_msg[26]", "cpl_msg[27]", "cpl_msg[28]", "cpl_msg[29]", "cpl_msg[30]", "cpl_msg[31]", "cpl_msg[32]", "cpl_msg[33]", "cpl_msg[34]", "cpl_msg[35]", "cpl_msg[36]", "cpl_msg[37]", "cpl_msg[38]", "cpl_msg[39]", "cpl_msg[40]", "cpl_msg[41]", "cpl_msg[42]", "cpl_msg[43]", "cpl_msg[44]", "cpl_msg[45]", "cpl_msg[46]", "cpl_msg[47]", "cpl_msg[48]", "cpl_msg[49]", "cpl_msg[50]", "cpl_msg[51]", "cpl_msg[52]", "cpl_msg[53]", "cpl_msg[54]", "cpl_msg[55]", "cpl_msg[56]", "cpl_msg[57]", "cpl_msg[58]", "cpl_msg[59]", "cpl_msg[60]", "cpl_msg[61]", "cpl_msg[62]", "cpl_msg[63]"]
reason = "cpl_msg holds the done mask in bits 15:0 and the failed mask in bits 31:16, bit c and 16 + c for context c, and other bits are 0, including the mask bits of contexts that do not exist (interface, section Completion); with CONTEXTS = 6 only bits 5:0 and 21:16 can be 1"

# management read bits that no register holds
[[allow]]
what = "constant_output"
names = ["mgmt_rdata[29]", "mgmt_rdata[31]"]
reason = "the widest readable field is TOTAL[c] in bits 28:0, and no register defines bit 29 or bit 31 (interface, section Management registers)"

# management write bits above the widest writable field
[[allow]]
what = "unread_input"
names = ["mgmt_wdata[6]", "mgmt_wdata[7]", "mgmt_wdata[8]", "mgmt_wdata[9]", "mgmt_wdata[10]", "mgmt_wdata[11]", "mgmt_wdata[12]", "mgmt_wdata[13]", "mgmt_wdata[14]", "mgmt_wdata[15]", "mgmt_wdata[16]", "mgmt_wdata[17]", "mgmt_wdata[18]", "mgmt_wdata[19]", "mgmt_wdata[20]", "mgmt_wdata[21]", "mgmt_wdata[22]", "mgmt_wdata[23]", "mgmt_wdata[24]", "mgmt_wdata[25]", "mgmt_wdata[26]", "mgmt_wdata[27]", "mgmt_wdata[28]", "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"]
reason = "the writable registers, CTX_FREE and ERR_STATUS, hold one bit per context or per error, so with CONTEXTS = 6 bits 31:6 of a write are ignored (interface, section Management registers)"

# scan inputs into the partitions in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_filter.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches each partition's chains only through scan flops whose scan_en is held at 0 in the functional mode, so it never changes a register there; the partitions' timing views cannot show that case analysis"

# hand-off views committed for chip integration, from make commit-views
[[rebuilt]]
committed = "views/tru.lef"
built = "build/tru/handoff/tru.lef"

[[rebuilt]]
committed = "views/tru_??.lib"
built = "build/tru/handoff/tru_??.lib"
