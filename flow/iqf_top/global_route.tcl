source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] regions.tcl]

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

# Repairs on the global routes, whose nets are routed again at the end of each round. Later rounds take up
# the slew and load that legalizing and routing the earlier rounds' cells left on long nets of the strip.
foreach round {1 2 3} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners global_route "repaired, round $round"
}
report_tree_balance global_route
report_shift_balance global_route
report_hold_area

# Antennas: diodes where a bridge to a higher layer cannot cure the net. The partition's abstract gives the
# gate area behind each input and the diffusion of each output's driver, so nets into the partitions count
# their real gates.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_regions
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/global_route.antenna.rpt]
puts "antennas: $antennas nets left on the global routes"

estimate_parasitics -global_routing
report_corners global_route final
report_corner_paths global_route
report_design_area

save_stage global_route
