# Filter scan shift mode

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan_en high, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# partition pins (50), clock OCV below the root gates (20) and margin (55). The minimum delays cover the built
# trees: flat timing of the seventh pass's final netlists at SS and FF, with every tree built and routed, gave
# the filter's earliest input at -15.0 ps (req3_msg, SS), since the top's request registers at the west edge are
# clocked ahead of the filter's mean, and outputs that need a minimum output delay down to -29.0 ps (sts_busy,
# SS). -25 and -40 are taken, a margin of at least 10 ps for the trees' movement between rebuilds. The scan
# inputs come from top-level pins and keep 0.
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
set_input_delay {*}$outside -min -25 $registered_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 775 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
