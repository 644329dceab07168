# Filter partition (tru_filter)
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 20,000 cells
cells = 40000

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

# partition share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# signals on M1 to M6
[routing]
top_layer = "M6"
