# Retired: the top's reroute of marker nets inside its route stage
#
# Not part of the flow. It runs with the flow of commit 6b2833e, where flow/tru.tcl defined it and hung it on
# detailed_route with 'trace add execution detailed_route leave reroute_marker_nets'. In the fifteenth pass's
# build it did not clear the 6 markers that the top's route left at the filter's east edge and routed the
# whole die again in each round; the held route of the marked nets after the route stage (flow/route_mend.tcl)
# cleared them in one round, and is the flow's only mend of markers since.

# Route again the nets of any marker that detailed routing leaves
# In a trial the router ended 57 passes with one short, a wire on M6 of the net to a filter pin on M4 at the
# block's edge, inside the block's M6 obstruction. Those nets' wires are removed and routed once more from their
# guides. A rerun on a routed database can stop on a pin that it finds no access point for (DRT-1231), on a net
# that was not touched: that net's wire is removed too and the rerun starts again.
proc reroute_marker_nets {command args} {
  global reroute_active
  if {[info exists reroute_active]} {
    return
  }
  set markers [detailed_route_num_drvs]
  set report [lindex $command [expr {[lsearch -exact $command -output_drc] + 1}]]
  set log [file rootname $report].reroute.log
  set block [ord::get_db_block]
  set reroute_active 1
  for {set round 1} {$round <= 2 && $markers > 0} {incr round} {
    set handle [open $report]
    set names [lmap name [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]] {string range $name 4 end}]
    close $handle
    puts "route: $markers markers left, round $round"
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "route: wire of $name removed"
        }
      }
      if {![catch {tee -file $log [list detailed_route {*}[lrange $command 1 end]]} message]} {
        break
      }
      set handle [open $log]
      set text [read $handle]
      close $handle
      if {$attempt == 6 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        unset reroute_active
        error $message
      }
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      set names [list [[$iterm getNet] getName]]
      puts "route: no access point on $pin_name"
    }
    set markers [detailed_route_num_drvs]
  }
  unset reroute_active
}
