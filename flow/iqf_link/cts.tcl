source [file join [file dirname [info script]] settings_backend.tcl]

open_corners place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file delete -force $build_dir/cts.timing.rpt
estimate_parasitics -placement
report_corners cts placed

# clock tree: register leaves of eight at most for the kit's fanout limit, the SRAM clock pins among them.
# No distance between buffers is given: at 160 and 200 um the tree grew to 25 levels and 2.5 to 4 ns.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file $build_dir/cts.tree.rpt

read_built_constraints
estimate_parasitics -placement
report_corners cts tree

# setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
report_corners cts setup

repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts hold
report_hold_area

report_corner_paths cts
report_design_area

save_stage cts
