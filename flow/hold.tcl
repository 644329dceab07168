# Hold repair at single loads

# Delay each register input that the resizer's hold repair leaves short, by buffers in front of that pin alone
# The resizer delays a net's every load or none, so a load whose net also feeds a setup-critical path stays short:
# the eighth pass's slice kept u_pipe0.input_op[36]_reg/D 41.8 ps short at SS (RSZ-0064), because the same input
# port buffer fed u_pipe0.read_enable[3]_reg with 21 ps of setup slack. A buffer is put in front of the short
# pin, beside it, where the pin's own setup slack allows, one per round, until the hold margin is met.
set hold_load_cell BUFx2_ASAP7_75t_R
set hold_load_setup_guard 20
set hold_load_rounds 6

proc mend_hold_loads {margin refresh} {
  global hold_load_cell hold_load_setup_guard hold_load_rounds
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= $hold_load_rounds} {incr round} {
    # Read every path's endpoint and slack before any other timing query, which can free the paths
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
        -endpoint_path_count 1] {
      lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    # An output port is delayed in front of the buffer that drives it
    set pins {}
    foreach entry $ends {
      lassign $entry pin hold_slack
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $hold_load_setup_guard + $margin - $hold_slack} {
        continue
      }
      if {[get_property $pin is_port]} {
        set net [[$block findBTerm [get_full_name $pin]] getNet]
        set inputs {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
              if {[$input isInputSignal]} {
                lappend inputs [$input getName /]
              }
            }
          }
        }
        if {[llength $inputs] == 1} {
          lappend pins [lindex $inputs 0]
        }
        continue
      }
      lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} {
      break
    }
    foreach name [lsort -unique $pins] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $hold_load_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name hold_load -net_name hold_load_net
    }
    incr total [llength [lsort -unique $pins]]
    eval $refresh
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold: %d buffers put in front of single loads in %d rounds, hold WNS %.1f ps" $total \
    [expr {$round - 1}] $worst]
  return $total
}

# Route the new buffers' nets and time them on their global routes
proc refresh_hold_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
