# Filter settings of the routed stages
# Only the ECO, patch and retiming stages read this file, so a change here rebuilds the filter from its ECO
# stage on.

# Repair setup, hold and the port registers' skew by threshold swaps on the fill stage's extraction, with the
# ports budgeted again on it, as the top does
# The thirteenth pass's filter, whose ECO stage swapped only for slow nets and for 10 ps of setup, missed
# sign-off at its boundary registers: setup -10.0 ps at SS (ctx_free[1] to free_q[1]_reg), hold -6.7 ps at FF
# (dsp3_credit to the dispatch credit register) and a port register 57.8 ps from the mean at SS. On a copy of
# that build this repair met hold and skew and left setup at -16.6 ps on five dispatch credit inputs.
set eco_timing_repair 1
set eco_reroute 0
set eco_rebudget 1

# Let setup swaps take cells with 5 ps of hold slack at their output
# With the default of 15 ps the same copy read -20.5 ps of setup at sign-off, with 5 ps -16.5 ps.
set eco_swap_hold_guard 5
