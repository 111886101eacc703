source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# kit cells that the RTL places by hand (clock muxes, delay line, gates) stay as written
set hand_placed [get_cells -quiet -hier $hand_cells]
if {[llength $hand_placed]} {
  set_dont_touch $hand_placed
}

# scan_en and the other long nets get their buffer trees before the timed placement
estimate_parasitics -placement
repair_design

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design

# setup only: what repair leaves is for the RTL, hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
report_design_area

save_stage place 1
write_verilog $build_dir/place.v
