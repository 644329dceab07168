# Outline of the top and the partitions (specification: Outline and Layers)
#
# The die is 1.5:1. The slices and the filter share one width, which the slice's floorplan solves from the
# outline equation with the channels as built: the die is two slice columns, the column channel and the west
# port strip wide, and two slice rows, two band channels, the filter and the south port strip high. Each
# partition's height follows from its synthesized area at its starting utilization.

# Width over height of the die, and how far the snapped outline may stray from it
set aspect 1.5
set aspect_tolerance 0.002

# Starting utilization of each partition
set partition_utilization {tru_slice 0.54 tru_filter 0.58}

# Port strips along the west and south edges, and the channels between the partitions
# The row and column channels are about 11 um, not the plan's 6 um, since the top routes over a slice on M6 and
# M7 only and over the filter on M7, and with 6 um channels its global route ended with 102,856 overflows.
# The column channel leaves 0.1 um for the shift that puts the mirrored copies' pins on tracks.
set port_strip 6.0
set column_channel 11.9
set band_channel 10.8
set channel_max 12.0

# Margin between each level's die and core
set core_margin 1.08
