source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# One buffer at each port beside its pin: the top then drives a few femtofarads into every input, and every
# output has a driver of its own at the edge. Buffering comes ahead of the dont-touch of the hand-placed
# cells, which would keep it off scan_en, and the buffers keep their size.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers {}
foreach port [get_ports *] {
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
  if {[llength $cells] == 1 && [get_property $cells ref_name] eq $port_buffer_cell} {
    lappend port_buffers [get_full_name $port] $cells
  }
}
set_dont_touch [dict values $port_buffers]

# kit cells that the RTL places by hand (clock muxes, delay line, gates) stay as written
set hand_placed [get_cells -quiet -hier $hand_cells]
if {[llength $hand_placed]} {
  set_dont_touch $hand_placed
}

# scan_en and the other long nets get their buffer trees before the timed placement
estimate_parasitics -placement
repair_design

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# the timed placement pulls the port buffers towards their loads: each goes back to the core's edge level
# with its pin, and legalization keeps it there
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
estimate_parasitics -placement
repair_design

# setup only: what repair leaves is for the RTL, hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement -verbose

# port buffers beside their pins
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
