# Top level functional mode

# Define the clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan_en low, since only shift mode raises it
set_case_analysis 0 [get_ports scan_en]

# Hold status bit 3 of each slice result at 0. A slice reports only ACCEPT, CEILING and PARITY, so the bit is
# tied inside the slice and its timing view has no arc to the pin.
set_case_analysis 0 [get_pins {u_slice*/res0_data[18] u_slice*/res1_data[18]}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load the ports like a neighbouring block's buffer
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Group the ports by edge
set lane_inputs [get_ports -filter "direction == input" {req* rsp*}]
set lane_outputs [get_ports -filter "direction == output" {req* rsp*}]
set south_inputs [get_ports -filter "direction == input" {mgmt_* cpl_* rst_n scan_*}]
set south_outputs [get_ports -filter "direction == output" {mgmt_* cpl_* scan_*}]

# Budget the fabric lanes on the west edge, from an adjacent block
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 400 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Budget management, completion, reset and test on the south edge, from across the die
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 550 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Time the scan inputs for hold only in this mode. Each scan input reaches only the SI pin of a chain's first
# flop, in the top logic or inside a partition (the placement check's scan/inputs item holds each level to
# this), and scan_en, held at 0 here, deselects SI, so no capture in this mode depends on a scan input. Shift
# mode times their setup at its own period.
set_false_path -setup -from [get_ports scan_in*]
