# Filter functional mode

# Define the clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan_en low, since only shift mode raises it
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load the ports like a top-level buffer
# Timing views are written without the driving cell, which would otherwise add its delay to every arc.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Budget every port against the mean clock arrival
# The 775 ps outside the partition cover the top route (450), the far partition (200), clock skew between
# partition pins (50), clock OCV below the root gates (20) and margin (55). The minimum delays come from the
# earliest placed copy at FF: flat timing of every level's placement, with the placement estimate and an ideal
# clock, gave the filter's earliest input at 10.8 ps (req1_msg, from the top's request port through its
# port buffer) and outputs that need a minimum output delay of at most -2.6 ps (frs1_data); 10 and -3 are
# taken. Clock skew between the top's registers and the filter's once the trees are built is the top's to
# balance. The scan inputs come from top-level pins and keep 0.
# Budgets that cover the seventh pass's built trees (filter inputs -25, outputs -40; slice inputs 0, outputs
# -65) were tried and left registers short of hold whose setup slack, under the 775 ps budget, leaves no room
# for the delay: the filter 33.5 ps (8.3 ns in all), the slice 13.6 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs {}
set registered_inputs {}
foreach port $inputs {
  if {[string match scan_in* [get_full_name $port]]} {
    lappend scan_inputs $port
  } else {
    lappend registered_inputs $port
  }
}
set_input_delay {*}$outside -max 775 $inputs
set_input_delay {*}$outside -min 10 $registered_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 775 [all_outputs]
set_output_delay {*}$outside -min -3 [all_outputs]

# Time the scan inputs for hold only in this mode. Each scan input reaches only the SI pin of its chain's first
# flop (the placement check's scan/inputs item holds the layout to this), and scan_en, held at 0 here, deselects
# SI, so no capture in this mode depends on a scan input. Shift mode times their setup at its own period.
set_false_path -setup -from $scan_inputs
