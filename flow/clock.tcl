# Clock tree helpers

source /opt/signoff/sdc.tcl

# Arrival of the rising clock at a pin, in ps, late or early, at one corner
proc clock_pin_arrival {pin_name corner {side max}} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::edges $vertex rise $side]
  set key [list clk $corner rise]
  if {![dict exists $times $key]} {
    error "no clock arrives at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

# Register clock arrivals at one corner: mean, earliest and latest, in ps
proc register_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {![llength $times]} {
    error "no register is clocked at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Print the tree's latency and spread at every corner, with the SRAM clock pins' arrivals
proc report_tree {title} {
  global repair_corners macro_master
  set block [ord::get_db_block]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
      incr buffers
    }
  }
  puts "clock: $title, $buffers tree buffers"
  foreach corner $repair_corners {
    lassign [register_arrivals $corner] mean earliest latest count
    set line [format "clock %s: %d registers, mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
      $corner $count $mean $earliest $latest [expr {$latest - $earliest}]]
    set sram_times {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master} {
        foreach pin {rclk wclk} {
          if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            lappend sram_times [clock_pin_arrival [$inst getName]/$pin $corner]
          }
        }
      }
    }
    if {[llength $sram_times]} {
      set sram_earliest [tcl::mathfunc::min {*}$sram_times]
      set sram_latest [tcl::mathfunc::max {*}$sram_times]
      append line [format ", SRAM clock pins %.1f to %.1f (lead on the mean %.1f to %.1f)" \
        $sram_earliest $sram_latest [expr {$mean - $sram_latest}] [expr {$mean - $sram_earliest}]]
    }
    puts $line
  }
}

# Give every clock gate a stronger drive of the tree's threshold, so that each gate drives its branch's first
# buffer with a sharp edge: a one-times gate drove up to 19 fF with a 298 ps slew at SS and added 137 ps to its
# branch
proc size_clock_gates {master_name} {
  global clock_gate_master
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      if {![$inst swapMaster $master]} {
        error "cannot size clock gate [$inst getName] to $master_name"
      }
      incr count
    }
  }
  puts "clock: $count clock gates sized to $master_name"
}

# Drive the tree from one strong buffer at the clock pin, so that the port's own net stays short
proc buffer_clock_input {master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_input_buffer]
  set tree_net [odb::dbNet_create $block clk_buffered]
  $tree_net setSigType CLOCK
  set moved 0
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
    incr moved
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "clock: clock_input_buffer drives the $moved loads of the clock port"
}

# Disconnect every SRAM clock pin and return them
proc detach_sram_clocks {} {
  global macro_master
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no clock"
      }
      $iterm disconnect
      lappend detached $iterm
    }
  }
  puts "clock: detached [llength $detached] SRAM clock pins from the register tree"
  return $detached
}

# Clock the SRAMs from their own branch off the tree's root: a trunk of buffers in the middle of the macro row
# and one tap beside each macro's clock pins, with trunk buffers added until the pins lead the registers by
# about lead ps at FF
# Each macro gets its own tap, because the two clock pins of one macro already load a tap with about 50 fF.
proc attach_sram_clocks {iterms lead} {
  global cts_tap_buffer cts_trunk_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the tree's root net behind any root padding
  set root_net [[$block findBTerm clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$root_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match clock_input_buffer* $name] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set root_net $next
  }

  # Group the pins by macro
  set macros {}
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }

  # Start the trunk at the row's centre
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set trunk_x [expr {$sum_x / [llength $iterms]}]
  set trunk_y [expr {$sum_y / [llength $iterms]}]
  set trunk_net [odb::dbNet_create $block sram_clock_trunk]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] sram_clock_trunk_0]
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED

  # Put one tap beside each macro's clock pins
  set tap_master [[ord::get_db] findMaster $cts_tap_buffer]
  set index 0
  dict for {macro pins} $macros {
    set tap_x 0
    set tap_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr tap_x $x
      incr tap_y $y
    }
    set name sram_clock_tap_$index
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_clk]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $trunk_net
    [$tap findITerm Y] connect $tap_net
    foreach iterm $pins {
      $iterm connect $tap_net
    }
    $tap setLocation [expr {$tap_x / [llength $pins]}] [expr {$tap_y / [llength $pins]}]
    $tap setPlacementStatus PLACED
    incr index
  }

  # Lengthen the trunk until the pins lead the registers by no more than lead ps at FF
  set count 1
  while {1} {
    estimate_parasitics -placement
    lassign [register_arrivals FF] mean
    set latest 0.0
    foreach iterm $iterms {
      set latest [expr {max($latest, [clock_pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] FF])}]
    }
    set trunk_lead [expr {$mean - $latest}]
    puts [format "clock: SRAM trunk of %d buffers, latest SRAM clock pin %.1f ps at FF, lead %.1f ps" $count $latest $trunk_lead]
    if {$trunk_lead < $lead + 8.0} {
      break
    }
    if {$count >= 12} {
      error "the SRAM trunk reached 12 buffers with a lead of $trunk_lead ps"
    }

    # Insert one more buffer at the trunk's input
    set input_net [odb::dbNet_create $block sram_clock_trunk_in_$count]
    $input_net setSigType CLOCK
    set first [$block findInst sram_clock_trunk_[expr {$count - 1}]]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $input_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] sram_clock_trunk_$count]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $input_net
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
    incr count
  }
}

# Insert buffers ahead of one clock buffer until the mean arrival of the registers at the slow corner reaches
# the target
proc pad_clock_branch {driver_name target} {
  global cts_pad_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts_pad_buffer]
  set driver [$block findInst $driver_name]
  set location [$driver getLocation]
  set count 0
  while {1} {
    lassign [register_arrivals SS] mean
    if {$mean > $target - 6.0} {
      break
    }
    if {$count >= 20} {
      error "padding before $driver_name stopped at 20 buffers with the mean at $mean ps"
    }

    # Insert one buffer at the driver's input
    set input [$driver findITerm A]
    set source_net [$input getNet]
    set name ${driver_name}_pad_$count
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block ${name}_clk]
    $pad_net setSigType CLOCK
    $input disconnect
    $input connect $pad_net
    [$pad findITerm A] connect $source_net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
  }
  lassign [register_arrivals SS] mean
  if {$mean > $target + 6.0} {
    puts [format "clock: WARNING the registers' mean arrival %.1f ps at SS is above the target %.1f ps" $mean $target]
  }
  puts [format "clock: %d pad buffers before %s, mean arrival %.1f ps at SS against the target %.1f ps" \
    $count $driver_name $mean $target]
}

# Move every load of the buffered clock except the partitions' root gates onto a buffer of its own, so that
# the top's registers can be delayed to the partitions' latency without delaying the gates
proc split_partition_clocks {master_name} {
  global partitions
  set block [ord::get_db_block]
  set tree_net [$block findNet clk_buffered]
  set gates {}
  foreach {instance module} $partitions {
    set pin_net [[[$block findInst $instance] findITerm clk] getNet]
    set driver [[$pin_net getFirstOutput] getInst]
    lappend gates [$driver getName]
    puts "clock: $instance is clocked by the root gate [$driver getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] top_register_root]
  set register_net [odb::dbNet_create $block clk_top]
  $register_net setSigType CLOCK
  set moved 0
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $gates} {
      continue
    }
    $iterm disconnect
    $iterm connect $register_net
    incr moved
  }
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $register_net
  $buffer setLocation {*}[[$block findInst clock_input_buffer] getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock: top_register_root drives $moved loads"
}

# The latency inside a partition from its timing view at one corner, in ps
proc partition_latency {module corner} {
  global project_dir
  set handle [open $project_dir/build/$module/views/${module}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in the $corner view of $module"
  }
  return $value
}

# The mean arrival at the partitions' registers: the arrival at each clock pin plus the latency inside
proc partition_arrival {corner} {
  global partitions
  set times {}
  foreach {instance module} $partitions {
    set time [expr {[clock_pin_arrival $instance/clk $corner] + [partition_latency $module $corner]}]
    puts [format "clock %s: %s clock pin %.1f ps, registers %.1f ps" $corner $instance \
      [clock_pin_arrival $instance/clk $corner] $time]
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The tree's buffers, by the names that the tree builder and these procedures give them
proc clock_tree_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf|delaybuf|clock_input_buffer|top_register_root|sram_clock)} $name]} {
      lappend names $name
    }
  }
  return $names
}
