source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] trees.tcl]

open_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# each port buffer at the core's edge level with its pin, where legalization keeps it
proc set_port_buffers_beside_pins {port_buffers} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {port cell} $port_buffers {
    set pin [[$block findBTerm $port] getBBox]
    set inst [sta::sta_to_db_inst $cell]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
  }
}

# The decks take the wells of the partitions' edge cells and those of the port column's cells for different
# nets, since only the top metals join their supplies, and ask 3.2 um of p-well between them. A blockage
# keeps the column's cells that far from the partitions.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_edge [expr {max($partition_edge, [[$inst getBBox] xMax])}]
  }
}
set partition_edge [expr {$partition_edge / 1e3}]
create_blockage -region [list $partition_edge [expr {[$core yMin] / 1e3}] \
  [expr {$partition_edge + $column_well_clearance}] [expr {[$core yMax] / 1e3}]]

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

# One buffer at each port beside its pin, so that no port meets logic: the link ports' shift gates and the
# register port's decode would otherwise face the pins. The trees come first, since they strip the
# buffers under scan_en, and the buffers keep their size. Repair follows an input's buffer with more
# where timing asks.
buffer_ports -inputs -buffer_cell $input_buffer_cell
buffer_ports -outputs -buffer_cell $output_buffer_cell
set port_buffers {}
foreach port [get_ports *] {
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
  if {[llength $cells] == 1 && [get_property $cells ref_name] in [list $input_buffer_cell $output_buffer_cell]} {
    lappend port_buffers [get_full_name $port] $cells
  }
}
set_dont_touch [dict values $port_buffers]
set_port_buffers_beside_pins $port_buffers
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
set_port_buffers_beside_pins $port_buffers
estimate_parasitics -placement
repair_design
join_regions

# setup only: what repair leaves is for the RTL, hold waits for the clock tree. Repair also moves
# buffers, which keep their region wherever they go, so those outside it join the one where they stand.
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose

# port buffers beside their pins
set block [ord::get_db_block]
set farthest 0.0
foreach {port cell} $port_buffers {
  set pin [[$block findBTerm $port] getBBox]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set away [expr {max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax], 0) +
    max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax], 0)}]
  set farthest [expr {max($farthest, $away / double([$block getDbUnitsPerMicron]))}]
}
puts [format "ports: %d buffers, the farthest %.1f um from its pin" [expr {[llength $port_buffers] / 2}] $farthest]

estimate_parasitics -placement
report_stage_timing place
report_design_area

save_stage place 1
write_verilog $build_dir/place.v
