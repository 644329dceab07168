# Filter settings

set design tru_filter
set partitions {}
set top_blackboxes {}

# Size the outline from the synthesized area, as wide as a slice
source $project_dir/flow/outline.tcl
set utilization [dict get $partition_utilization tru_filter]
set width_from tru_slice

# Route signals on M2 to M6
set min_layer M2
set max_layer M6
set clock_min_layer M4
set grid_pin_layer M6

# Take lanes in at the west edge and dispatch north and south
set pin_edges {
  {req*} left any
  {dsp0_* dsp1_* dsp2_* dsp3_*} top any
  {dsp4_* dsp5_* dsp6_* dsp7_*} bottom any
  {*} right any
}
set pin_layers_horizontal_edge {M3 M5}
set pin_layers_vertical_edge {M4 M6}
set clock_pin_place {right middle}

# Reserve more of M2 and M3 in global routing, so that the routes rise to M5 and M6
# The seventh pass's detailed route took 3 h 34 min on 4 threads, 45 to 60 min a pass in its first three
# passes: its first pass left 19,085 violations, 72% of them on M2 and M3 (6,015 end-of-line keep-outs on M2
# alone), where the global route had filled 61.7% and 57.0% of the tracks it was given, against 23.0% on M5
# and 33.9% on M6.
set level_route_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.1 M6 0.1}

# Repair slew with a 10% margin at global route
# The routed filter read 348.9 ps at 19 pins at SS against 320 ps, on wires that the global-route repair had
# met on its estimate, and its routed ECO stage could swap thresholds only, which left 320.3 ps at one pin.
set grt_slew_margin 10

# Stitch four chains through the partition
set scan_chains 4

# Repair setup at placement too
source $project_dir/flow/placed_setup.tcl

# Time the placement stages at the slow corner
set place_corners {SS}
set place_density 0.66
