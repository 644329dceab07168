# Clock arrival of the top's registers next to each partition, against that partition's registers
#
# For each partition instance of the top, the top registers that capture its outputs and those that launch into
# its inputs (found through combinational cells only) are read at SS and FF: their mean, earliest and latest
# clock arrival, against the partition's own register arrival (clock pin plus the mean latency that its views
# record). Run from the repository with the top's build in build/tru:
#
#   LEVEL=tru BUILD_DIR=build/tru THREADS=1 DB=build/tru/4_cts.odb openroad -exit -no_init scripts/neighbour_clocks.tcl
#
# DB names the database; a placed or tree database is timed on a placement estimate, and with GRT set in the
# environment on the global routes that it holds. It stops on any partition whose neighbours it cannot time.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow/open.tcl]
source $project_dir/flow/clock.tcl

proc mean_latency {module corner} {
  global project_dir
  set handle [open $project_dir/build/$module/views/${module}_$corner.latency]
  set text [read $handle]
  close $handle
  if {![regexp {mean ([0-9.]+)} $text -> value]} {
    error "no mean latency in the $corner views of $module"
  }
  return $value
}

# The registers reached from a net through combinational cells, forward (loads) or backward (drivers)
proc registers_through {net forward} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
  return $found
}

read_db $::env(DB)
read_views {SS FF}
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_parasitics
set_propagated_clock [all_clocks]
if {[info exists ::env(GRT)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set block [ord::get_db_block]
foreach {instance module} $partitions {
  set captures {}
  set launches {}
  foreach iterm [[$block findInst $instance] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend captures {*}[registers_through $net 1]
    } elseif {[$iterm isInputSignal]} {
      lappend launches {*}[registers_through $net 0]
    }
  }
  foreach corner {SS FF} {
    set partition [expr {[clock_pin_arrival $instance/clk $corner] + [mean_latency $module $corner]}]
    foreach kind {captures launches} {
      set times [lmap register [lsort -unique [set $kind]] {clock_pin_arrival $register/CLK $corner}]
      if {![llength $times]} {
        error "no top register $kind at $instance"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s %s %-8s %4d registers, mean %.1f ps, earliest %.1f, latest %.1f; partition %.1f ps, mean less partition %.1f" \
        $instance $corner $kind [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $partition [expr {$mean - $partition}]]
    }
  }
}
