source [file join [file dirname [info script]] settings_backend.tcl]

open_corners cts
read_built_constraints
file delete -force $build_dir/global_route.timing.rpt

# room for the router: Metal2 carries the cells' pins, so it gives up most
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_corners global_route routed

# repairs on the global routes, whose nets are routed again at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route repaired
report_hold_area

# antennas: diodes where a bridge to a higher layer cannot cure the net
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/global_route.antenna.rpt]
puts "antennas: $antennas nets left on the global routes"

estimate_parasitics -global_routing
report_corners global_route final
report_corner_paths global_route
report_design_area

save_stage global_route
