# Translation retirement unit, top level (tru)
kind = "block"
kit = "asap7"

# planned size: twice the top logic's own estimate of 10,000 cells
cells = 20000

# functional clock: 1.0 GHz flit clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# fabric-port lanes, west edge: adjacent block
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# management, completion, reset and test, south edge: across the die
[[timing.port]]
name = ["mgmt_*", "cpl_*", "rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# top grid share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# signals to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained rate: grant and release messages accepted per cycle
[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

# uncontended grant response latency, in cycles from arrival
[[goal]]
figure = "bench_grant_latency_cycles"
max = 11

# completion latency, in cycles from the draining release
[[goal]]
figure = "bench_completion_latency_cycles"
max = 14

# outline fixed at RTL freeze: slices at 54% and the filter at 58% starting utilization,
# channels between partitions of at most 12 um, aspect 1.5:1
[[goal]]
figure = "die_area_um2"
max = 67700

# outline aspect 1.5:1, width to height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
