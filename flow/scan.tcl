# Scan chain stitching by placement

# Cut the scan flops into chains of equal length along the scan pins' edge, and order each chain in a serpentine
# that ends beside its scan_out pin
proc stitch_scan_chains {chains} {
  global port_buffer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin_box [[lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0] getBBox]
  set vertical_edge [expr {[$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax]}]
  set low_side [expr {$vertical_edge ? [$pin_box xMin] <= [$die xMin] : [$pin_box yMin] <= [$die yMin]}]

  # Measure along the edge (across) and away from it (depth)
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {$vertical_edge} {
        lappend flops [list $inst $y $x]
      } else {
        lappend flops [list $inst $x $y]
      }
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set strip_depth [expr {10 * 270}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    # Order the strip in bands of ten rows, alternating direction, from the far side to the pin edge. Inside a
    # band, the flops of one clock net (one clock gate's branch, or the ungated tree) follow each other, in the
    # order of the branch's mean position, so that few links join branches whose clock arrivals differ, and
    # hold repair has few scan links to delay.
    set ordered {}
    set branch_sum {}
    set branch_count {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst across depth
      set band [expr {$depth / $strip_depth}]
      if {$low_side} {
        set band [expr {-$band}]
      }
      set key [expr {$band % 2 ? -$across : $across}]
      set branch [[[$inst findITerm CLK] getNet] getName]
      dict incr branch_sum "$band $branch" $key
      dict incr branch_count "$band $branch"
      lappend ordered [list $inst $band $key "$band $branch"]
    }
    set keyed {}
    foreach entry $ordered {
      lassign $entry inst band key group
      set group_key [expr {[dict get $branch_sum $group] / [dict get $branch_count $group]}]
      lappend keyed [list $inst $band $group_key $key [lindex $group 1]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 4 [lsort -integer -index 3 $keyed]]]]

    # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain are missing"
    }
    set previous [$scan_in getNet]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive scan_out from a buffer in place of its tie
    set tied [$scan_out getNet]
    $scan_out disconnect
    set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    $scan_out connect $output_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_chain_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [[lindex [lindex $ordered end] 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    remove_dangling_driver $tied
    lappend lengths [llength $ordered]
  }
  puts "stitched [llength $lengths] scan chains of $lengths flops"
}

# Remove a tie or buffer left driving nothing
proc remove_dangling_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    if {$input ne ""} {
      remove_dangling_driver $input
    }
  }
}
