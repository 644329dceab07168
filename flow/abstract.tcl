# Partition abstract and timing view

source [file join [file dirname [info script]] open.tcl]

# Load one corner only, so the view keeps that corner's clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)
read_db $build/$stage.odb
read_views [list $corner]

# Time the view without the ports' driving cells
set ::timing_model_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_constraints $project_dir/constraints/$design.func.sdc
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

# Write the physical view once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Free the grid pin layer above the signal layers, which holds only the grid's straps, so that the top can
  # route over the partition there
  # The abstract blocks every occupied layer whole, which left the top no horizontal layer over the slices
  # and 106,571 global-route overflows. The routed DEF is checked to have no signal wire on that layer first.
  set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
  if {[lsearch $layers $grid_pin_layer] > [lsearch $layers $max_layer]} {
    set handle [open $build/6_final.def]
    set def [read $handle]
    close $handle
    regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $def -> nets
    if {[regexp -- " $grid_pin_layer " $nets]} {
      error "a signal wire lies on $grid_pin_layer, above the signal layers"
    }
    set handle [open $views/$design.lef]
    set lef [read $handle]
    close $handle
    if {![regsub "\n    LAYER $grid_pin_layer ;\n( +RECT \[^\n\]*\n)+" $lef "\n" lef]} {
      error "no obstruction on $grid_pin_layer in the abstract"
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle $lef
    close $handle
    puts "views: $grid_pin_layer left free of obstructions over $design"
  }

  # Divide each grid pin into pieces one top strap pitch long, centred on the partition's middle
  # The top's drop analysis draws a partition's current at the centre of each pin shape, so whole straps put a
  # slice's 105 mA into 11 points on its centre line. The top lays its M7 straps over the middle of each piece,
  # where the current then enters, as it does along the strap from every via. The metal is unchanged.
  set top_strap_pitch 10.8
  set handle [open $views/$design.lef]
  set lef [read $handle]
  close $handle
  regexp {SIZE ([0-9.]+) BY} $lef -> width
  set middle [expr {$width / 2.0}]
  set pieces 0
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]} {
      error "no $supply pin in the abstract of $design"
    }
    set divided {}
    set layer ""
    foreach line [split $body "\n"] {
      regexp {LAYER (\w+) ;} $line -> layer
      if {$layer eq $grid_pin_layer && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
        set start $x1
        set cut [expr {$middle + $top_strap_pitch / 2.0 - ceil(($middle - $x1) / $top_strap_pitch) * $top_strap_pitch}]
        while {$cut < $x2} {
          if {$cut > $start} {
            lappend divided [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y1 $cut $y2]
            incr pieces
            set start $cut
          }
          set cut [expr {$cut + $top_strap_pitch}]
        }
        lappend divided [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y1 $x2 $y2]
        incr pieces
      } else {
        lappend divided $line
      }
    }
    set lef [string map [list $body [join $divided "\n"]] $lef]
  }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle $lef
  close $handle
  puts "views: grid pins written as $pieces pieces"
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Record the registers' clock arrivals behind the clock pin, which the top balances its own registers to
# The view's max_clock_tree_path gives only the latest register.
if {$stage eq "6_final"} {
  source $project_dir/flow/clock.tcl
  lassign [register_arrivals $corner] mean earliest latest count
  set handle [open $views/${design}_$corner.latency w]
  puts $handle [format "mean %.2f\nearliest %.2f\nlatest %.2f\nregisters %d" $mean $earliest $latest $count]
  close $handle
}

# Derate the view's setup and hold checks
# write_timing_model leaves out set_timing_derate, and the top derates only the view's delay arcs, never its
# checks, so each input's checks are timed again here with the partition's OCV and written over the model's.
# Without this the top read hold on the filter's request pins 11 ps better than flat timing did.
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

puts "views: wrote ${design}_$corner.lib from $stage"
