source [file join [file dirname [info script]] settings_backend.tcl]

# Only the nets that the edit left without wires are routed; the router keeps every other wire unless
# a new one has to pass.
set thread_count $route_thread_count
open_corners eco_edit
read_built_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $route_seed -output_drc $build_dir/eco_route.drc.rpt
set antennas [check_antennas -report_file $build_dir/eco_route.antenna.rpt]
puts "antennas: $antennas nets"

save_stage eco_route
