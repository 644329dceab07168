# Clock tree and repair settings

# Repair at the slow and the fast corner
set repair_corners {SS FF}
set setup_margin 25

# A level's settings may ask for a wider hold margin (level_hold_margin) and for a slew margin in the global-route
# stage's repairs (grt_slew_margin, in percent)
set hold_margin 5
if {[info exists level_hold_margin]} {
  set hold_margin $level_hold_margin
}
if {![info exists grt_slew_margin]} {
  set grt_slew_margin 0
}

# Build the tree from LVT buffers, since the flops are LVT
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 25

# Keep the slice's leaves shorter, since three 20-sink leaves stretched along a row to 26 um broke the clock
# slew limit (82 ps against 60)
if {$design eq "tru_slice"} {
  set cts_cluster_size 12
  set cts_cluster_diameter 18
}
set cts_clock_gate ICGx4_ASAP7_75t_L
set cts_pad_buffer BUFx4_ASAP7_75t_L

# Clock the slice's SRAMs about 40 ps ahead of the registers at FF, so that their 50 ps input hold is met by
# skew
set cts_trunk_buffer BUFx12f_ASAP7_75t_L
set cts_tap_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 40

# Bring every partition to the filter's insertion delay at SS, so that the top balances one latency
# The filter's gated branches set it, since its tree is the deepest.
if {![llength $partitions]} {
  set cts_insertion_target 365
}

# Extra tree-builder options of a level, which its settings may give
if {![info exists cts_level_args]} {
  set cts_level_args {}
}
