# Flat timing of one mode and corner

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set out $::env(FLAT_OUT)
set files $::env(FLAT_FILES)
source $project_dir/flow/platform.tcl
suppress_msg 1212
set start [clock seconds]

proc progress {text} {
  global start
  puts "progress: $text ([expr {[clock seconds] - $start}] s)"
  flush stdout
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Read every flavour of the corner, and the SRAM
foreach file [concat [corner_libs $corner $repair_flavours] [list $macro_lib]] {
  if {![file exists $file]} {
    error "missing Liberty $file"
  }
  read_liberty $file
}
progress "read Liberty for $corner"

# Link the top over the partitions' netlists
foreach level {tru_slice tru_filter tru} {
  read_verilog [dict get $files netlist,$level]
}
link_design tru
progress "linked tru from [join [lmap level {tru_slice tru_filter tru} {dict get $files netlist,$level}] {, }]"

# Read the top's parasitics ahead of the copies', because a copy's port nets join the network of the top net
set copies {u_slice0 tru_slice u_slice1 tru_slice u_slice2 tru_slice u_slice3 tru_slice u_filter tru_filter}
read_spef [dict get $files spef,tru]
dict for {copy level} $copies {
  read_spef -path $copy [dict get $files spef,$level]
}
progress "read parasitics"

# Constrain the mode as the top's sign-off does
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $project_dir/constraints/tru.$mode.sdc

# Derate the SRAMs as the slice constraints do, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro_master]

# Hold the scan flops' enables high in place of scan_en in shift mode. OpenSTA passes no clock edge through an
# ICG whose SE is held at 1, which would leave every register behind a root gate untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $enables
  puts "result shift_enables [llength $enables]"
}
progress "read constraints/tru.$mode.sdc"

# Count drivers without parasitics that drive a load; before the tree, clock nets carry none
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ partially} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    error "unannotated driver '$name' names no pin or port"
  }
  set loads 0
  set clock_net 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {[sta::is_clock $pin]} {
    set clock_net 1
  }
  if {$loads && !($clock_net && $stage ne "6_final")} {
    lappend missing $name
  }
}
puts "result unannotated [llength $missing] [lrange $missing 0 4]"
progress "checked annotation"

# Count endpoints that no clock reaches
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) } $line -> count]} {
    incr unconstrained $count
  } elseif {[string match Warning* $line]} {
    error "check_setup gave an unknown warning: $line"
  }
}
puts "result unconstrained $unconstrained"
set handle [open $out/check_setup.txt w]
puts $handle $text
close $handle

# Report slack over the whole unit
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  puts "result slack $check [ps $wns] [ps $tns]"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout hierarchical_pins} \
  -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout hierarchical_pins} \
  -format full_clock_expanded > $out/hold.rpt
progress "timed the whole unit"

# Read a pin's timing property in ps, or nothing where no path reaches it
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Time each copy's boundary against the budgets of its own constraints
set period [get_property [get_clocks clk] period]
set propagated [get_property [get_clocks clk] is_propagated]
set registers [all_registers -clock_pins]
set crossing {}
set held $::env(FLAT_HELD_PORTS)
set untimed_file [open $out/untimed_ports.txt w]
dict for {copy level} $copies {
  set prefix $copy/

  # Average the early and late clock arrival of the copy's registers. An ideal clock arrives at 0, although
  # OpenSTA still gives the unbuilt network's delay as the pins' arrival property.
  set sum 0.0
  set count 0
  foreach pin $registers {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    if {![string match $prefix* $name] || $cell eq $macro_master || [string match ICG* $cell]} {
      continue
    }
    incr count
    if {$propagated} {
      set late [pin_time $pin arrival_max_rise]
      set early [pin_time $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        error "no clock arrival at $name"
      }
      set sum [expr {$sum + ($late + $early) / 2.0}]
    }
  }
  if {!$count} {
    error "no register in $copy"
  }
  set mean [expr {$sum / $count}]

  # Take late inputs at the first cells inside and early ones at the driver outside, and the reverse for outputs,
  # so that each figure includes the wire on the far side of the pin
  set buses [dict create]
  set setup_slack 1e30
  set hold_slack 1e30
  set untimed 0
  set ports 0
  foreach hier [get_pins $prefix*] {
    set port [$hier port_name]
    if {$port eq "clk"} {
      continue
    }
    lappend crossing $hier
    incr ports
    set bus [regsub {\[\d+\]$} $port ""]
    set input [expr {[get_property $hier direction] eq "input"}]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [expr {$input ? "input -1e30 1e30" : "output 1e30 -1e30"}]
    }
    lassign [dict get $buses $bus] direction first second
    set timed 0
    set iterator [$hier connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} {
        continue
      }
      set inside [string match $prefix* [get_full_name $pin]]

      # Take slack at the loads beyond the pin, which no other path reaches
      if {[$pin is_load] && $inside == $input} {
        set max_slack [pin_time $pin slack_max]
        set min_slack [pin_time $pin slack_min]
        if {$max_slack ne ""} {
          set timed 1
          set setup_slack [expr {min($setup_slack, $max_slack)}]
        }
        if {$min_slack ne ""} {
          set hold_slack [expr {min($hold_slack, $min_slack)}]
        }
      }
      if {$bus in $held} {
        continue
      }
      foreach rf {rise fall} {
        set late [pin_time $pin arrival_max_$rf]
        set early [pin_time $pin arrival_min_$rf]
        set late_slack [pin_time $pin slack_max_$rf]
        set early_slack [pin_time $pin slack_min_$rf]
        if {$input && $inside && [$pin is_load] && $late ne ""} {
          set first [expr {max($first, $late - $mean)}]
        }
        if {$input && !$inside && [$pin is_driver] && $early ne ""} {
          set second [expr {min($second, $early - $mean)}]
        }
        if {!$input && $inside && [$pin is_driver] && $late ne "" && $late_slack ne ""} {
          set first [expr {min($first, $late + $late_slack - $mean)}]
        }
        if {!$input && !$inside && [$pin is_load] && $early ne "" && $early_slack ne ""} {
          set second [expr {max($second, $early - $early_slack - $mean)}]
        }
      }
    }
    $iterator finish
    dict set buses $bus [list $direction $first $second]
    if {!$timed} {
      incr untimed
      puts $untimed_file [get_full_name $hier]
    }
  }

  # Give inputs as their latest and earliest arrival, outputs as their setup and hold required times, all after
  # the copy's mean clock
  dict for {bus figures} $buses {
    lassign $figures direction first second
    if {$bus in $held} {
      puts "result bus $copy $bus $direction held"
    } elseif {abs($first) > 1e29 || abs($second) > 1e29} {
      puts "result bus $copy $bus $direction untimed"
    } else {
      puts [format "result bus %s %s %s %.2f %.2f" $copy $bus $direction $first $second]
    }
  }
  puts [format "result copy %s mean %.2f period %.2f ports %d untimed %d setup_slack %.2f hold_slack %.2f" \
    $copy $mean $period $ports $untimed $setup_slack $hold_slack]
  progress "timed the boundary of $copy"
}
close $untimed_file

# Report the worst paths that cross a partition boundary
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $crossing -path_delay $side -group_path_count 5 -endpoint_path_count 1]
  foreach end $ends {
    puts "result crossing $check [ps [$end slack]] [get_full_name [get_property $end startpoint]]\
      [get_full_name [get_property $end endpoint]]"
  }
  report_checks -through $crossing -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout hierarchical_pins} -format full_clock_expanded > $out/crossing_$check.rpt
}
progress "reported the paths across partition boundaries"
puts "result done"
