# Top level settings

set design tru
set partitions {
  u_slice0 tru_slice
  u_slice1 tru_slice
  u_slice2 tru_slice
  u_slice3 tru_slice
  u_filter tru_filter
}
set top_blackboxes {tru_slice tru_filter}

# Arrange the partitions around the middle band
# The die is 1.435:1, not 1.5:1, because the band channels are 11.3 and 11.6 um: the top has only M6 and M7 over a
# slice and M7 over the filter, and with 6 um channels its global route ended with 102,856 overflows.
set aspect 1.435
set orientation {
  u_slice0 R0
  u_slice1 MY
  u_slice2 MX
  u_slice3 R180
  u_filter R0
}
set port_strip 6.0
# Leave 0.1 um for the shift that puts the mirrored copies' pins on tracks
set column_channel 11.9
set band_channel 10.8
set block_halo 1.0
set core_margin 1.08

# Route signals on M2 to M7, with M8 and M9 for power only
set min_layer M2
set max_layer M7
set clock_min_layer M4

# Put lanes west, beside the filter, and management south, under the top logic east of the centre
set pin_edges {
  {req*} left band
  {rsp0_* rsp1_*} left above_band
  {rsp2_* rsp3_*} left below_band
  {*} bottom east
}
set pin_layers_horizontal_edge {M3 M5 M7}
set pin_layers_vertical_edge {M2 M4 M6}
set clock_pin_place {bottom middle}

# Tie each constant bit on its own, since one shared tie cell drove the 143 constant outputs' buffers
# across the die with a 610 ps slew
set tie_per_bit 1

# Stitch four chains through the top logic
set scan_chains 4

# Time the placement stages at the slow corner
set place_corners {SS}
set place_density 0.55

# Keep the root gates and the partitions out of the tree builder
# Seen as sinks, the partitions' clock pins carry their views' latest register latency, and the tree builder
# delays the top's registers to it, which left them about 90 ps late at FF in a trial. The root gates are
# taken off the root net for the build and put back after it, so that each drives its partition's pin
# directly, and flow/top_clock.tcl pads the top's registers to the partitions' mean register arrival.
proc detach_root_gates {args} {
  global partitions detached_root_gates
  set block [ord::get_db_block]
  set detached_root_gates {}
  foreach {instance module} $partitions {
    set pin [[$block findInst $instance] findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    lappend detached_root_gates $gate_clock [$gate_clock getNet]
    $gate_clock disconnect
  }
  puts "clock: [expr {[llength $detached_root_gates] / 2}] root gates taken off the root net for the tree builder"
}

proc attach_root_gates {args} {
  global detached_root_gates
  foreach {gate_clock net} $detached_root_gates {
    $gate_clock connect $net
  }
  puts "clock: [expr {[llength $detached_root_gates] / 2}] root gates put back on the root net"
}

if {[info commands clock_tree_synthesis] ne ""} {
  trace add execution clock_tree_synthesis enter detach_root_gates
  trace add execution clock_tree_synthesis leave attach_root_gates
}

# Keep the top's logic out of the west strip beside the filter
# Over the filter the top has only M7, which runs north and south, so a cell in that strip reaches the logic
# east of the filter only along the strip. Global placement put the response lanes' output registers there,
# 170 um from their logic, and global routing was left with 121,496 overflows. A soft blockage keeps global
# placement out and still lets the port and repair buffers be legalized there.
proc block_west_strip {args} {
  global blocked_west_strip
  if {[info exists blocked_west_strip]} {
    return
  }
  set blocked_west_strip 1
  set block [ord::get_db_block]
  set filter [[$block findInst u_filter] getBBox]
  set die [$block getDieArea]
  set blockage [odb::dbBlockage_create $block [$die xMin] [$filter yMin] [$filter xMin] [$filter yMax]]
  $blockage setSoft
  puts "place: soft blockage west of u_filter"
}

if {[info commands global_placement] ne ""} {
  trace add execution global_placement enter block_west_strip
}
