source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] trees.tcl]

open_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# trees of the core reset and of scan_en, whose synthesized buffers go first, so that each tree starts at
# the middle: at the test mux of the reset and at the scan_en port
set buffers [concat [buffers_above [get_nets -of_objects [get_pins $reset_pin]]] \
  [buffers_under [get_nets $scan_enable_port]]]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
build_tree [get_nets $scan_enable_port] scan_tree
build_tree [get_nets -of_objects [get_pins $reset_pin]] reset_tree
join_regions

# kit cells that the RTL places by hand (clock muxes, delay line, gates) stay as written
set hand_placed [get_cells -quiet -hier $hand_cells]
if {[llength $hand_placed]} {
  set_dont_touch $hand_placed
}

# the trees below the bands and the other long nets get their buffers before the timed placement
estimate_parasitics -placement
repair_design
join_regions

# the placer's own repairs would add cells outside every region, which it refuses
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density \
  -random_seed $place_seed
estimate_parasitics -placement
repair_design
join_regions

# setup only: what repair leaves is for the RTL, hold waits for the clock tree. Repair also moves
# buffers, which keep their region wherever they go, so those outside it join the one where they stand.
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
report_design_area

save_stage place 1
write_verilog $build_dir/place.v
