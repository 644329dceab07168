# Routing settings

# Leave a quarter of each layer's tracks to the detailed router, and more of M2, where the cells' pins crowd
set route_adjustment 0.25
set route_adjustment_m2 0.45
set route_congestion_iterations 50

# Stop the detailed router after this many passes
set route_end_iteration 64

# Fill with plain fillers; decap cells are left out, since nothing here budgets their leakage
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
