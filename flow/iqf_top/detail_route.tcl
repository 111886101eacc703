source [file join [file dirname [info script]] settings_backend.tcl]

set thread_count $route_thread_count
open_corners global_route
read_built_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $route_seed -output_drc $build_dir/detail_route.drc.rpt
set antennas [check_antennas -report_file $build_dir/detail_route.antenna.rpt]
puts "antennas: $antennas nets"

save_stage detail_route
