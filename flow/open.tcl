# Shared stage helpers

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/platform.tcl
source $project_dir/flow/$level.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the views of every corner that the stage times
proc read_views {corners} {
  global map_flavours repair_flavours macro_lib partitions project_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner $repair_flavours] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $macro_lib
    foreach partition [lsort -unique [dict values $partitions]] {
      read_liberty -corner $corner $project_dir/build/$partition/views/${partition}_$corner.lib
    }
  }
}

# Read the physical views of cells, macros and partitions
proc read_abstracts {} {
  global tech_lef cell_lefs macro_lef partitions project_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach partition [lsort -unique [dict values $partitions]] {
    read_lef $project_dir/build/$partition/views/$partition.lef
  }
}

# Set wire parasitics from the platform's correlation
proc set_parasitics {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

  # Give M8 and M9 resistance, which the platform leaves at zero
  set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

  set_layer_rc -via V1 -resistance 1.72E-02
  set_layer_rc -via V2 -resistance 1.72E-02
  set_layer_rc -via V3 -resistance 1.72E-02
  set_layer_rc -via V4 -resistance 1.18E-02
  set_layer_rc -via V5 -resistance 1.18E-02
  set_layer_rc -via V6 -resistance 8.20E-03
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

  # Estimate clock wires on M5, which the tree uses
  set_wire_rc -clock -layer M5
}

# Read the mode's constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
  tee -variable text [list read_sdc $sdc]
  if {[regexp -nocase {warning|error} $text]} {
    error "constraints $sdc gave warnings"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  tee -variable text [list check_setup -verbose]
  if {[regexp {Warning} $text]} {
    error "check_setup found faults in the constraints"
  }
}

# Report slack at the stage's corner
proc report_stage_timing {stage} {
  global build
  set report $build/$stage.timing.rpt
  set commands {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  tee -file $report -quiet [list eval $commands]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "timing %s: WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Count the cells by kind
proc report_cells {stage} {
  global build
  set counts [dict create total 0 macro 0 partition 0 flop 0 scan 0 clock_gate 0 tap 0 buffer 0 logic 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts total
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      if {[string match fakeregfile* $name]} {
        dict incr counts macro
      } else {
        dict incr counts partition
      }
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts tap
    } elseif {[string match SDF* $name]} {
      dict incr counts scan
    } elseif {[string match DFF* $name]} {
      dict incr counts flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
  }
  set file [open $build/$stage.cells w]
  dict for {kind count} $counts {
    puts $file "$kind $count"
  }
  puts $file [format "area_um2 %.1f" $area]
  close $file
  puts "cells $stage: $counts, area [format %.1f $area] um2"
}
