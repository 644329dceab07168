# Detailed routing

source [file join [file dirname [info script]] open.tcl]
source $project_dir/flow/route_settings.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Route, with a report of the markers left
detailed_route -output_drc $build/5_2_route.drc \
  -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers markers after detailed routing"
write_db $build/5_2_route.odb

if {$markers > 0} {
  error "detailed routing left $markers markers"
}
