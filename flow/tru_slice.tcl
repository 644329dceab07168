# Count slice settings

set design tru_slice
set partitions {}
set top_blackboxes {}

# Size the outline from the synthesized areas of the slice and the filter
# The slice is wide and low, so that the filter (as wide as a slice) fits in the middle band of a 1.5:1 die: its
# width solves the outline equation (flow/outline.tcl), and its height follows from its area.
source $project_dir/flow/outline.tcl
set utilization [dict get $partition_utilization tru_slice]
set width_with tru_filter

# Route signals on M2 to M5 and keep M6 for the grid pins
set min_layer M2
set max_layer M5
set clock_min_layer M4
set grid_pin_layer M6

# Place every port on the band edge, which is south in R0
set pin_edges {
  {dsp0_* res0_*} bottom west
  {dsp1_* res1_*} bottom east
  {*} bottom any
}
# Pins use one layer per edge direction, so that the MY and R180 copies can still put every pin on a track
set pin_layers_horizontal_edge {M5}
set pin_layers_vertical_edge {M4}
set clock_pin_place {bottom east}

# Strap M5 at half the usual pitch
# On the 147.744 um outline the first M5 strap of a logic column fell 4.9 um inside it, beside the macro halo, and
# the two SRAM clock buffers at the column's north end read 1.65% of drop at sign-off (0.89% on the old outline).
set core_m5_pitch 2.7

# Put the eight macros along the north edge, pin edges facing a column
set macro_halo 0.6
set macro_bays 4

# Stitch four chains through the partition
set scan_chains 4

# Time the placement stages at the slow corner
set place_corners {SS}
set place_density 0.62
