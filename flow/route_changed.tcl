# Route the nets that a routed stage changed, around the kept wires
# Shared by the patch and retiming stages. The caller has opened an incremental global route and edited the
# database without an extraction in the same session, which would drop the kept wires' patches.

# Pins that the router found without an access point, from a stage's log
proc pins_without_access {log prefix} {
  if {![file readable $log]} {
    error "$prefix: the router stopped and its log $log can't be read for the pins it found without access"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Take the wires off the touched nets, close the global route and route them again; then fill the rows
# A new cell can take every access point of an unchanged neighbour's pin. On the eighth pass's top, the router
# stopped without a result on the scan enable of the register beside a new repeater (DRT-1231), so the nets of
# such pins lose their wires as well and the route runs again, up to a number of attempts. Where it stops again
# or leaves markers, every wire is removed and the block is routed again on its guides, as the ECO stage does.
# The route stage's marker rounds are left out here.
# Markers of a router's report that name any of the given nets
proc markers_on_nets {report nets} {
  if {![file readable $report]} {
    error "the router's marker report $report can't be read"
  }
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found 0
  set total 0
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr total
    foreach token [regexp -all -inline {net:[^ \n]+} $block] {
      if {[dict exists $names [string range $token 4 end]]} {
        incr found
        break
      }
    }
  }
  return [list $found $total]
}

# A caller may give the router fewer passes and accept markers that name none of the touched nets: a rerun of
# the router on a routed database that it had left clean reads such markers on wires it did not change.
proc route_changed_nets {touched stage prefix {attempts 2} {end_iteration ""} {accept_unchanged 0}} {
  global build route_end_iteration
  if {$end_iteration eq ""} {
    set end_iteration $route_end_iteration
  }
  set block [ord::get_db_block]
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$prefix: [llength $touched] nets to route again"
  set congestion [string map {_patch _congestion} $stage]
  if {$congestion eq $stage} {
    set congestion ${stage}_congestion
  }
  global_route -end_incremental -congestion_report_file $build/$congestion.rpt

  set ::reroute_active 1
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set stopped [catch {
      detailed_route -output_drc $build/$stage.drc -droute_end_iter $end_iteration -or_seed 1 -verbose 1
      set markers [detailed_route_num_drvs]
    } message]
    if {!$stopped || $attempt == $attempts} {
      break
    }
    set count 0
    foreach pin [pins_without_access $build/$stage.log $prefix] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$prefix: the router found $pin without access, which is no connected pin of the block"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    if {!$count} {
      break
    }
    puts "$prefix: the router stopped ($message), $count nets of pins without access unrouted as well"
  }
  unset ::reroute_active
  if {!$stopped && $markers > 0 && $accept_unchanged} {
    lassign [markers_on_nets $build/$stage.drc $touched] on_touched total
    if {$total != $markers} {
      error "$prefix: the router counted $markers markers, and its report $build/$stage.drc lists $total"
    }
    puts "$prefix: $markers markers after $end_iteration passes, $on_touched of the $total reported on a changed net"
    if {$on_touched} {
      write_db $build/${stage}_failed.odb
      error "the $prefix stage's detailed routing left $on_touched markers on the nets that it routed"
    }
    set markers 0
  }
  if {$stopped && $accept_unchanged} {
    write_db $build/${stage}_failed.odb
    error "the $prefix stage's detailed routing stopped ($message)"
  }
  if {$stopped || $markers > 0} {
    puts "$prefix: the route of the changed nets [expr {$stopped ? "stopped ($message)" : "left $markers markers"}],\
      every net routed again on its guides"
    set count 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "$prefix: $count wires removed"
    detailed_route -output_drc $build/$stage.drc -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
    set markers [detailed_route_num_drvs]
  }
  puts "$prefix: $markers markers after detailed routing"
  if {$markers > 0} {
    write_db $build/${stage}_failed.odb
    error "the $prefix stage's detailed routing left $markers markers"
  }
  fill_rows
  check_placement -verbose
}
