# Setup repair at placement, after the placement stage's design repair
# A level that sources this file repairs setup on the placement estimate with an ideal clock, with the scan
# enable held low as the functional mode holds it, before the tree is built.
# - The top's placement read -185.2 ps without it: an AND4x1 drove the 150 um from the request logic at the west
#   edge to the lane wake registers beside the root gates.
# - The filter's read -50.6 ps, past the placed bar of -50 ps, from cfg_data[25]_reg to its output port: a QN
#   through an inverter, two BUFx6f and the port's BUFx2 in the low-leakage threshold took 250.6 ps of 200.
# The slice meets the placed bar without it and does not source this file.

proc repair_placed_setup {args} {
  if {[file tail [info script]] ne "place.tcl"} {
    return
  }
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_passes 100
  puts [format "place: setup WNS %.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  unset_case_analysis [get_ports scan_en]
}

if {[info commands repair_design] ne ""} {
  trace add execution repair_design leave repair_placed_setup
}
