source [file join [file dirname [info script]] settings_backend.tcl]

set thread_count $route_thread_count
open_corners detail_route
read_built_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file delete -force $build_dir/eco.timing.rpt

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corners eco routed

# Repairs on the routed layout with extracted parasitics, each round routed again in place and undone if it
# loses. The stages before it repair hold to a smaller margin, so that buffers go only where the real wires
# leave a miss.
set before [cell_census]
repair_routed_layout $setup_margin $routed_hold_margin $rcx_rules \
  [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -or_seed $route_seed]
report_census_changes eco $before
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
puts "antennas: $antennas nets"

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corners eco repaired
report_hold_area
report_design_area

save_stage eco
