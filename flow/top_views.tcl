# Top abstract and timing view

source [file join [file dirname [info script]] open.tcl]

# Load one corner only, so the view keeps that corner's clock-to-output
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
read_db $build/6_final.odb
read_views [list $corner]

# Time the view without the ports' driving cells
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the physical view once, with the slow corner
# Every layer is blocked whole, since the top's grid and signals reach from M1 to M9 across the die. The
# supplies are pins on the M9 straps.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set handle [open $views/$design.lef]
  set lef [read $handle]
  close $handle
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n.*?\n      LAYER M9 ;.*?\n  END $supply\n" $lef]} {
      error "no $supply pin on M9 in the abstract of $design"
    }
  }
  puts "views: wrote $design.lef"
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Derate the view's setup and hold checks
# write_timing_model leaves out set_timing_derate, so each input's checks are timed again with the top's OCV
# and written over the model's, as for the partitions.
source $project_dir/flow/view_checks.tcl
set period [get_property [get_clocks clk] period]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
set_input_delay -clock clk 0 $data_inputs
unset_clock_uncertainty -setup -hold [get_clocks clk]
set model $views/${design}_$corner.lib
set checks [model_checks $model]
set derated [timed_checks $checks $period 0]

# Time a few pins again without derating, which must give the model's own values
unset_timing_derate
compare_checks $checks [timed_checks $checks $period 8]
write_checks $model $derated
puts [format "views: %d setup and hold values derated, widest change %.1f ps" \
  [dict size $derated] [widest_change $checks $derated]]

puts "views: wrote ${design}_$corner.lib from 6_final"
