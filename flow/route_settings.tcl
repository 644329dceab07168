# Routing settings

# Leave a quarter of each layer's tracks to the detailed router, and more of M2, where the cells' pins crowd
set route_adjustment 0.25
set route_adjustment_m2 0.45
set route_congestion_iterations 50

# Stop the detailed router after this many passes
set route_end_iteration 64

