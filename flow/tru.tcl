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

# Arrange the partitions around the middle band, in the outline that the slice solved
source $project_dir/flow/outline.tcl
set orientation {
  u_slice0 R0
  u_slice1 MY
  u_slice2 MX
  u_slice3 R180
  u_filter R0
}
set block_halo 1.0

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

# Repair the routed top by threshold swaps alone, for setup and slow nets
# Three runs that also split clock leaves, balanced the port registers, repaired hold and routed the top again
# each ended worse than they began (-78.3, -1,435.6 and -87.1 ps setup), since new nets and the clock nets
# they joined were timed without wires until the reroute.
set eco_timing_repair 1
set eco_reroute 0

# Budget the ports again on the routed extraction in that stage, and mend hold paths and the port registers'
# skew there by threshold swaps
set eco_rebudget 1

# Repair hold to 10 ps in the tree and global-route stages, and slew with a 20% margin at global route
# The routed top read -10.9 ps of hold at FF on the fill stage's extraction after a 5 ps repair, and 335 pins
# over 320 ps at SS on the long nets into the slices' pins, which the global-route stage had met on its
# estimate.
set level_hold_margin 10

# Judge the port registers' skew at SS and at FF, each against its own mean, in the tree and global-route
# stages
# Balanced on the latest arrivals alone, the thirteenth pass's top kept a west-edge register 62.3 ps after the
# mean at FF: its leaf lies at the end of a long wire, whose delay falls less from SS to FF than the cells' of
# the other branches.
set port_skew_corners {SS FF}
set grt_slew_margin 20

# Repair slew again after the global-route stage's last incremental route, up to this many rounds
set grt_final_slew_rounds 3

# Give a clock sink farther than this from every other sink of its leaf a leaf buffer of its own
set cts_outlier_gap 12

# Stitch four chains through the top logic
set scan_chains 4

# Time the placement stages at the slow corner
# The top's logic is spread over the band's east half, since at a density of 0.55 it packed against the
# filter's east edge and global routing ended at 3,834 overflows after 50 rounds.
set place_corners {SS}
set place_density 0.40

# Repair the top against the partitions' budgets from the tree stage on
# The slices' outputs reach the top registers that capture them through a tree whose branches along the channels
# are slowed by wire, which falls less from SS to FF than the partitions' trees do. Timed against the partitions'
# own views, the fifteenth pass's top met hold on those paths by the hold that the slices' outputs keep beyond
# their budget, and flat timing read -5.9 ps at FF and 30 budget items missed, down to a minimum output delay
# of -83.6 ps needed against -3. At SS and FF the stages that build and repair the tree, route and mend the
# routes read each partition's budget view (flow/budget_view.py) in place of its timing view: every output
# leaves between the earliest and the latest time that its budget allows, and every input is checked against
# its budget, all counted from the partition's mean register latency. The typical corner and the other stages
# keep the partitions' own views.
set budget_stages {cts global_route eco patch retime}
set budget_corners {SS FF}
if {[info commands ord::get_db] ne "" && [info commands flow_read_liberty] eq ""} {
  rename read_liberty flow_read_liberty
  proc read_liberty {args} {
    global budget_stages budget_corners project_dir
    set file [lindex $args end]
    set stage [file rootname [file tail [info script]]]
    if {$stage in $budget_stages && [regexp {^(tru_slice|tru_filter)_(\w+)\.lib$} [file tail $file] -> partition corner]
        && $corner in $budget_corners && [file normalize $file] eq
        [file normalize $project_dir/build/$partition/views/${partition}_$corner.lib]} {
      set options [lrange $args 0 end-1]
      foreach side {min max} {
        set view $project_dir/build/tru/budget/${partition}_${corner}_$side.lib
        if {![file exists $view]} {
          error "no budget view $view"
        }
        flow_read_liberty {*}$options -$side $view
      }
      puts "budget: $partition at $corner timed by its budget views in $stage"
      return
    }
    flow_read_liberty {*}$args
  }
}

# Repair the top's hold with the kit's hold cells as well as buffers
# Against the partitions' budget views the tree stage's hold repair of the sixteenth pass's rebuild met its cap of
# 20% of the instances at 5,879 buffers with hold still -11.6 ps short of its margin (RSZ-0060), on paths from the
# slices' outputs into the counting tree. HB1xp67 to HB4xp67, which the platform's dont_use list bars with every
# *xp* cell, give HB4xp67 67 to 83 ps at SS on a small load against 24 to 39 ps for BUFx2; the top frees the RVT
# ones for its hold repairs alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {[info commands ord::get_db] ne "" && [info commands flow_repair_timing] eq ""} {
  rename repair_timing flow_repair_timing
  proc repair_timing {args} {
    global hold_delay_cells
    if {[lsearch -exact $args -hold] < 0} {
      return [flow_repair_timing {*}$args]
    }
    set cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
    unset_dont_use $cells
    set status [catch {flow_repair_timing {*}$args} message options]
    set_dont_use $cells
    return -options $options $message
  }
}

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

# Gather each root gate's enable logic beside the gate before timing-driven placement
# The root gates are clocked from the root, about 640 ps at SS ahead of the top's registers, which are
# balanced to the partitions, so a gate's enable has about 270 ps from its registers. Global placement put the
# lane wake registers at the west edge beside the request pins that feed them, 150 um from the gates, and the
# global-route stage read -144.5 ps on that path. The registers and gates that reach only one gate's enable are
# moved onto that gate and held there while the placer runs again, and legalizing spreads them round it.
# Registers shared by several gates stay where they are.
proc gather_gate_enables {command args} {
  global partitions gathered_cells
  if {[lsearch -exact $command -timing_driven] < 0} {
    return
  }
  set block [ord::get_db_block]
  set owners [dict create]
  set gates {}
  foreach {instance module} $partitions {
    set gate [[[[[$block findInst $instance] findITerm clk] getNet] getFirstOutput] getInst]
    lappend gates $gate
    set visited [dict create]
    set frontier [list [[$gate findITerm ENA] getNet]]
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $visited $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
          continue
        }
        dict set visited $name 1
        dict lappend owners $name [$gate getName]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set frontier $next
    }
  }
  set gathered_cells {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set moved 0
    set registers 0
    dict for {name gate_names} $owners {
      if {[llength [lsort -unique $gate_names]] != 1 || [lindex $gate_names 0] ne [$gate getName]} {
        continue
      }
      set inst [$block findInst $name]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend gathered_cells $inst
      incr moved
      if {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    puts "place: $moved cells of [$gate getName]'s enable moved onto it, $registers of them registers"
  }
}

proc release_gate_enables {command args} {
  global gathered_cells
  if {[lsearch -exact $command -timing_driven] < 0} {
    return
  }
  foreach inst $gathered_cells {
    $inst setPlacementStatus PLACED
  }
}

if {[info commands global_placement] ne ""} {
  trace add execution global_placement enter gather_gate_enables
  trace add execution global_placement leave release_gate_enables
}

# Keep the top's logic out of the filter's column
# Over the filter the top has only M7, which runs north and south, so a cell in the strip west of it reaches
# the logic east of the filter only along that strip. Global placement put the response lanes' output registers
# there, 170 um from their logic, and global routing was left with 121,496 overflows. It also put the counting
# tree's report registers and the response registers in the channels above and below the filter, where their
# clock and data nets share 11 um with the filter's and slices' pins: a gated clock branch there was routed
# 654 um long in a 276 um box and arrived 726 ps late. A soft blockage over the strip and both channels keeps
# global placement out and still lets the port and repair buffers be legalized there.
proc block_filter_column {args} {
  global partitions blocked_filter_column
  if {[info exists blocked_filter_column]} {
    return
  }
  set blocked_filter_column 1
  set block [ord::get_db_block]
  set filter [[$block findInst u_filter] getBBox]
  set die [$block getDieArea]
  set low [$die yMin]
  set high [$die yMax]
  foreach {instance module} $partitions {
    set outline [[$block findInst $instance] getBBox]
    if {[$outline yMax] <= [$filter yMin]} {
      set low [expr {max($low, [$outline yMax])}]
    }
    if {[$outline yMin] >= [$filter yMax]} {
      set high [expr {min($high, [$outline yMin])}]
    }
  }
  set blockage [odb::dbBlockage_create $block [$die xMin] $low [$filter xMax] $high]
  $blockage setSoft
  puts [format "place: soft blockage over u_filter's column, x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {[$die xMin] / 1000.0}] [expr {[$filter xMax] / 1000.0}] [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
}

if {[info commands global_placement] ne ""} {
  trace add execution global_placement enter block_filter_column
}

# Route the top with the layer above its top signal layer held at zero capacity, and with less reserve
# The global router blocks a hard block's area on the top routing layer when the block's obstructions reach the
# layer below it. The filter's reach M6, so with M7 on top the router saw no M7 over the filter, put the top's
# north-south nets over it on M3 and M5 inside the block, and ended its first pass with 41,858 overflows. One
# more layer at zero capacity keeps M7 open there and carries nothing.
# The router also halves M6 over the slices, the top's only horizontal layer there, so the flow's reserve of a
# quarter of each layer left the top at 31,484 overflows after three rounds. With the reserves below, its
# global route converged to none.
# The clock tree's non-default rules are dropped first, since the router restarts its rounds each time it
# drops one under congestion, and it dropped 60 of them in each trial.
set top_route_adjustments {M2 0.35 M3 0.15 M4 0.05 M5 0.15 M6 0.05 M7 0.15}

proc open_top_layer {args} {
  global min_layer max_layer clock_min_layer opened_top_layer
  if {[info exists opened_top_layer]} {
    return
  }
  set opened_top_layer 1
  set tech [ord::get_db_tech]
  set guard [[$tech findRoutingLayer [expr {[[$tech findLayer $max_layer] getRoutingLevel] + 1}]] getName]
  set_routing_layers -signal $min_layer-$guard -clock $clock_min_layer-$guard
  set_global_routing_layer_adjustment $guard 1.0
  puts "route: $guard added at zero capacity above $max_layer"
}

proc relax_top_routing {args} {
  global top_route_adjustments relaxed_top_routing
  if {[info exists relaxed_top_routing]} {
    return
  }
  set relaxed_top_routing 1
  foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set rules 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
  }
  puts "route: reserves lowered to $top_route_adjustments, $rules non-default rules dropped"
}

if {[info commands global_route] ne ""} {
  trace add execution global_placement enter open_top_layer
  trace add execution global_route enter open_top_layer
  trace add execution global_route enter relax_top_routing
}

# Balance the port registers on the global routes, before the global-route stage's repairs
# The tree stage reads the port registers' clocks on placement estimates, on which the request-ready registers'
# leaf, beside its pins at the west edge 150 um from its branch, is 26 ps after their mean; routed, it arrived
# 96.4 ps after it. Once the first incremental global route is open, the leaves of late port registers are hung
# higher up their trees, and the repairs that follow time the new clock nets on their global routes. The
# routed stages after it are left alone.
proc balance_ports_on_routes {command args} {
  global project_dir balanced_on_routes
  if {[info exists balanced_on_routes] || [file tail [info script]] ne "global_route.tcl" ||
      [lsearch -exact $command -start_incremental] < 0} {
    return
  }
  set balanced_on_routes 1
  uplevel #0 [list source $project_dir/flow/clock_repair.tcl]
  report_port_skew 5_1_routed
  # Balance again on the new routes, since a moved leaf loads its new net and the mean moves: one round on
  # the seventh pass's first routes took the worst register from 80.2 ps late to 66.4 ps from the mean, at
  # another leaf
  for {set round 1} {$round <= 3} {incr round} {
    if {![balance_port_registers refresh_routes]} {
      break
    }
    refresh_routes
    report_port_skew 5_1_balanced_$round
  }
  # Budget the ports again on the global routes
  # The constraints put the ports' budgets at the register nearest the registers' mean clock arrival, chosen
  # when they are read, and the stage reads them on the tree stage's placement estimate. In a scratch build
  # of the eleventh pass the register so chosen, u_merge.g_lane[0].u_lane.arriving[164]_reg, arrived 173 ps
  # after the port registers' mean on the first global routes and 256 ps after it once repaired: the repairs
  # chased input paths that were short only against that register, and the stage read -114.4 ps on them.
  # Sign-off reads the constraints on the final parasitics.
  global design
  read_constraints $project_dir/constraints/$design.func.sdc
  report_stage_timing 5_1_budgeted
}

# Route the nets that a clock move changed, and time them on their routes
# An estimate on the global routes alone leaves the changed nets' parasitics marked invalid, and the repair that
# follows stops (EST-0104); a placement estimate clears the marks first.
proc refresh_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

if {[info commands global_route] ne ""} {
  trace add execution global_route leave balance_ports_on_routes
}

# Leave long wires to the slew repair in the global-route stage
# There the resizer legalizes its own buffers within 27 um, and on the 315.576 x 210.6 um outline its long-wire
# repair put 358 buffers on 293 routed nets, 7 of them over the slices beyond any row (DPL-0036).
if {[info commands repair_design] ne "" && [info commands flow_repair_design] eq ""} {
  rename repair_design flow_repair_design
  proc repair_design {args} {
    if {[file tail [info script]] eq "global_route.tcl" && [lsearch -exact $args -max_wire_length] < 0} {
      lappend args -max_wire_length 1000
    }
    flow_repair_design {*}$args
  }
}

# Repair setup at placement too
source $project_dir/flow/placed_setup.tcl

# Buffer the partitions' long output nets beside their pins, ahead of the placement stage's design repair
# The sixth pass's routed top read up to 369.2 ps of slew at SS (limit 320) at 7 pins, on nets from a slice's
# output pin to a repeater up to 166 um away. The slice's port buffer is sized for the 4 fF load of its budget;
# the placement estimate gave those nets 23 to 30 fF and their routes 37 to 41 fF, so the repairs, which
# cannot size a partition's driver, left them. A strong buffer beside each pin whose loads read over half the
# limit on the placement estimate now drives the wire, and the design repair that follows buffers it further.
set partition_output_slew 150
set partition_output_buffer BUFx4f_ASAP7_75t_R

proc buffer_partition_outputs {args} {
  if {[file tail [info script]] eq "place.tcl"} {
    insert_partition_output_buffers
  }
}

proc insert_partition_output_buffers {} {
  global partition_output_buffer partition_output_slew
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set step [expr {2.0 * $unit}]
  estimate_parasitics -placement
  set count 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins -quiet [$load getName /]]
          if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
          }
        }
      }
      if {$slew <= $partition_output_slew} {
        continue
      }
      set worst [expr {max($worst, $slew)}]

      # Step 2 um out of the partition's edge nearest the pin, into the channel
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no location for [$iterm getName /]"
      }
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
        [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 {set x [expr {[$box xMin] - $step}]}
        1 {set x [expr {[$box xMax] + $step}]}
        2 {set y [expr {[$box yMin] - $step}]}
        3 {set y [expr {[$box yMax] + $step}]}
      }
      insert_buffer -buffer_cell $partition_output_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name partition_output -net_name partition_output_net
      incr count
    }
  }
  puts [format "place: %d partition output nets over %.0f ps on the placement estimate buffered beside their pins, worst %.1f ps" \
    $count $partition_output_slew $worst]
}

if {[info commands repair_design] ne ""} {
  trace add execution repair_design enter buffer_partition_outputs
}

# Split long nets after the placement and tree stages' slew repairs
# The seventh pass's routed top read 335.8 ps at SS against 320 ps on two nets of 148 and 176 um, from
# placement's repeaters at the filter's east edge along the band channel to inverters at the west edge, which the
# global-route stage's repair, with its 20% margin, had read as fast enough. The global-route stage is left out:
# there the resizer legalizes its own buffers within 27 um, and 7 of the 358 repeaters that the bound put on the
# long nets over the slices found no row (DPL-0036).
set top_max_wire_length 130
proc bound_wire_length {args} {
  global top_max_wire_length
  if {[file tail [info script]] eq "global_route.tcl"} {
    return
  }
  set traces [trace info execution repair_design]
  foreach entry $traces {
    trace remove execution repair_design {*}$entry
  }
  repair_design -max_wire_length $top_max_wire_length
  split_untimed_long_nets $top_max_wire_length
  foreach entry [lreverse $traces] {
    trace add execution repair_design {*}$entry
  }
}

# Put repeaters on the long two-pin nets that the design repair leaves because no timing reaches them
# The ninth pass's routed top and a later trial read 376.9 and 559.6 ps of slew at SS at
# u_merge.g_lane[0].u_lane.arriving[18]_reg/D, on a 152 um net from the port buffer of a slice output that
# the slice holds constant: its view has no arc to that pin, the net has no arrival, and repair_design's
# wire bound passed over it. Each such net gets evenly spaced buffers, no two more than the bound apart.
proc split_untimed_long_nets {bound_um} {
  global partition_output_buffer
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($unit)}]
    if {$length <= $bound_um} {
      continue
    }
    set pin [get_pins -quiet [$load getName /]]
    if {![llength $pin] || [get_property $pin arrival_max_rise] ne "-INF" && [get_property $pin arrival_max_rise] ne "INF"} {
      continue
    }
    set pieces [expr {int(ceil($length / $bound_um))}]
    set name [$net getName]
    puts [format "place: untimed net %s, %.1f um, split into %d" $name $length $pieces]
    # Each buffer takes the loads of the net that it splits, so the chain is built from the load back
    for {set i [expr {$pieces - 1}]} {$i >= 1} {incr i -1} {
      set x [expr {($x1 + ($x2 - $x1) * $i / double($pieces)) / $unit}]
      set y [expr {($y1 + ($y2 - $y1) * $i / double($pieces)) / $unit}]
      insert_buffer -buffer_cell $partition_output_buffer -net [get_nets -of_objects [get_pins [$driver getName /]]] \
        -location [list $x $y] -buffer_name untimed_repeater -net_name untimed_repeater_net
      incr count
    }
    incr nets
  }
  puts "place: $count repeaters on $nets untimed nets over $bound_um um"
}
if {[info commands repair_design] ne ""} {
  trace add execution repair_design leave bound_wire_length
}

# Legalize with a wider window when cells lie over a partition
# The global-route stage's slew repair, with its 20% margin, put repeaters on the long nets over the slices,
# where the nearest row lay beyond the legalizer's default window of 500 sites and 100 rows (27 um), and three
# of them stopped the stage (DPL-0036). Where no cell lies over a partition, the call is left as it is.
proc cells_over_partitions {} {
  global partitions
  set block [ord::get_db_block]
  set outlines {}
  foreach {instance module} $partitions {
    lappend outlines [[$block findInst $instance] getBBox]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach outline $outlines {
      if {$x >= [$outline xMin] && $x < [$outline xMax] && $y >= [$outline yMin] && $y < [$outline yMax]} {
        incr count
        break
      }
    }
  }
  return $count
}

# Legalize again within a wider window where a cell over a partition finds no free site in the first
# The release run's global-route stage stopped with DPL-0036 on 5 of the slew repair's buffers, with 58 cells
# over the partitions; legalized again within 120 um across and 80 um up and down, that stage went on (a
# scratch run on the release's tree database). A run that legalizes within the first window is unchanged.
if {[info commands detailed_placement] ne "" && [info commands flow_detailed_placement] eq ""} {
  rename detailed_placement flow_detailed_placement
  proc detailed_placement {args} {
    set over [cells_over_partitions]
    if {!$over} {
      flow_detailed_placement {*}$args
      return
    }
    puts "place: $over cells over the partitions, legalized within 60 um across and 40 um up and down"
    if {![catch {flow_detailed_placement -max_displacement {60 40} {*}$args} message]} {
      return
    }
    if {![string match "*DPL-0036*" $message]} {
      error $message
    }
    puts "place: legalizing failed ($message), again within 120 um across and 80 um up and down"
    flow_detailed_placement -max_displacement {120 80} {*}$args
  }
}

# Cut the top's M6 straps where they cross a partition
# Each partition carries its own M6 straps, which the top's M7 straps reach through the macro grid. The core
# grid's M6 straps ran across the slices as well and took a second set of M6 tracks there, the only horizontal
# layer that the top has over a slice. Their vias to M7 inside a partition go with them.
proc trim_partition_straps {args} {
  global partitions
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M6]
  set outlines {}
  foreach {instance module} $partitions {
    lappend outlines [[$block findInst $instance] getBBox]
  }
  set straps 0
  set vias 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set cut {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < [$box getDY]} {
          continue
        }
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach outline $outlines {
          if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
            continue
          }
          set kept {}
          foreach span $spans {
            lassign $span low high
            if {$high <= [$outline xMin] || $low >= [$outline xMax]} {
              lappend kept $span
              continue
            }
            if {$low < [$outline xMin]} {
              lappend kept [list $low [$outline xMin]]
            }
            if {$high > [$outline xMax]} {
              lappend kept [list [$outline xMax] $high]
            }
            lappend cut [list [expr {max($low, [$outline xMin])}] [$box yMin] \
              [expr {min($high, [$outline xMax])}] [$box yMax]]
          }
          set spans $kept
        }
        if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
          continue
        }
        set y_low [$box yMin]
        set y_high [$box yMax]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach span $spans {
          odb::dbSBox_create $swire $layer [lindex $span 0] $y_low [lindex $span 1] $y_high $shape
        }
        incr straps
      }

      # Remove the vias that stood on the removed pieces
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach piece $cut {
          lassign $piece x_low y_low x_high y_high
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  puts "pdn: $straps M6 straps cut at the partitions, $vias vias removed"
}

# Lay the top's M7 straps over each partition on the middle of its grid pins' pieces
# A partition's abstract divides each grid pin into pieces one strap pitch long, centred on its middle, since
# the top's drop analysis draws the partition's current at the centre of each pin shape. With the core grid's
# straps, whole pins put a slice's 105 mA into 11 points on its centre line, 1.2 um from the nearest via, and
# the drop read 8.55%. pdngen measures a macro grid's offset from the partition's edge to the first strap's
# centre, and the partitions share one width, so one offset serves every copy in every orientation.
proc add_partition_straps {args} {
  global partitions
  set block [ord::get_db_block]
  set pitch 10.8
  set width 0.544
  set spacing 0.128
  set widths [lsort -unique [lmap {instance module} $partitions {[[$block findInst $instance] getMaster] getWidth}]]
  if {[llength $widths] != 1} {
    error "the partitions differ in width, so their M7 straps need offsets of their own"
  }
  set middle [expr {double($widths) / [$block getDbUnitsPerMicron] / 2.0}]

  # Stop unless each pin piece is one pitch long and centred on the middle, or ends the pin
  foreach master [lsort -unique [dict values $partitions]] {
    set master [[ord::get_db] findMaster $master]
    set pieces 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set low [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
          set high [expr {[$box xMax] / double([$block getDbUnitsPerMicron])}]
          set phase [expr {fmod(($low + $high) / 2.0 - $middle + 100 * $pitch, $pitch)}]
          if {abs($high - $low - $pitch) < 0.001 && min($phase, $pitch - $phase) > 0.001} {
            error "a [$term getName] pin piece of [$master getName] at $low to $high lies off the strap pitch"
          }
          if {abs($high - $low - $pitch) < 0.001} {
            incr pieces
          }
        }
      }
    }
    if {$pieces == 0} {
      error "the grid pins of [$master getName] are not divided into pieces one strap pitch long"
    }
  }
  add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {fmod($middle - ($width + $spacing) / 2.0, $pitch)}]
  add_pdn_connect -grid partitions -layers {M7 M8}
}

if {[info commands pdngen] ne ""} {
  trace add execution pdngen enter add_partition_straps
  trace add execution pdngen leave trim_partition_straps
}

# Keep the vias above each partition's highest pin layer off the partition's edges
# The eleventh pass's scratch build of the top left 3 markers after detailed routing, and 6 after each of two
# rounds that routed the marked nets again, all on M6 at u_filter's east edge, where the filter's pins lie on
# M6 inside an obstruction that covers its whole M6: a wire ran 0.134 um past the pin of ctx_free[3] into the
# obstruction, and two nets' M6 shapes ended 0.011 um inside its edge or within spacing of it, as a via from
# M7 onto a pin or beside the edge does. A strip of the via layer above each partition's highest pin layer,
# from 0.3 um inside each edge to 0.15 um outside it, is blocked, so the pins are reached along their own layer.
proc guard_partition_edges {args} {
  global partition_edges_guarded
  if {[info exists partition_edges_guarded]} {
    return
  }
  set partition_edges_guarded 1
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inner [expr {round(0.3 * $unit)}]
  set outer [expr {round(0.15 * $unit)}]
  set count 0
  # A database routed before holds the strips already
  set present {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set top ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && ($top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel])} {
            set top $layer
          }
        }
      }
    }
    if {$top eq ""} {
      error "partition [$inst getName] has no signal pin"
    }
    set cut [$top getUpperLayer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      error "no via layer above [$top getName] for [$inst getName]"
    }
    set bbox [$inst getBBox]
    set x1 [$bbox xMin]
    set y1 [$bbox yMin]
    set x2 [$bbox xMax]
    set y2 [$bbox yMax]
    foreach strip [list \
        [list [expr {$x1 - $outer}] [expr {$y1 - $outer}] [expr {$x1 + $inner}] [expr {$y2 + $outer}]] \
        [list [expr {$x2 - $inner}] [expr {$y1 - $outer}] [expr {$x2 + $outer}] [expr {$y2 + $outer}]] \
        [list [expr {$x1 - $outer}] [expr {$y1 - $outer}] [expr {$x2 + $outer}] [expr {$y1 + $inner}]] \
        [list [expr {$x1 - $outer}] [expr {$y2 - $inner}] [expr {$x2 + $outer}] [expr {$y2 + $outer}]]] {
      if {[lsearch -exact $present [list [$cut getName] {*}$strip]] >= 0} {
        continue
      }
      odb::dbObstruction_create $block $cut {*}$strip
      incr count
    }
    puts "route: [$cut getName] blocked along the edges of [$inst getName], above its pins on [$top getName]"
  }
  puts "route: $count via blockages along the partitions' edges"
}

if {[info commands detailed_route] ne ""} {
  trace add execution detailed_route enter guard_partition_edges
}
