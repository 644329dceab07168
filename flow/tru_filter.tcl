# Filter settings

set design tru_filter
set partitions {}
set top_blackboxes {}

# Size the outline from the synthesized area, as wide as a slice
set utilization 0.58
set width_from tru_slice
set core_margin 1.08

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
