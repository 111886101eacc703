source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# One buffer at each port beside its pin: the top then drives a few femtofarads into every input, and every
# output has a driver of its own at the edge. Buffering comes ahead of the dont-touch of the hand-placed
# cells, which would keep it off scan_en, and the buffers keep their size. Inputs take the smallest buffer,
# since repair buffers their loads behind it where timing asks; outputs drive the top's wires.
buffer_ports -inputs -buffer_cell $input_buffer_cell
buffer_ports -outputs -buffer_cell $output_buffer_cell

# the ready path's inputs reach bb_tx_tready through logic alone and keep the larger buffer
foreach port [get_ports $ready_path_inputs] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq $input_buffer_cell} {
      $inst swapMaster [[ord::get_db] findMaster $output_buffer_cell]
    }
  }
}
set port_buffers {}
foreach port [get_ports *] {
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
  if {[llength $cells] == 1 && [get_property $cells ref_name] in [list $input_buffer_cell $output_buffer_cell]} {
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

# Repair gives every tied SRAM pin a tie cell of its own, about a thousand in all. Neighbouring pins of one
# macro and level share one instead, up to the kit's fanout limit and within a short span of the edge, and
# the shared nets are kept whole by the later repairs.
set block [ord::get_db_block]
set tied_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  lassign [$load getAvgXY] found x y
  dict lappend tied_pins "[[$load getInst] getName] $master" [list $x $inst $load $net]
}
set shared_nets {}
set removed_ties 0
dict for {key pins} $tied_pins {
  set pins [lsort -integer -index 0 $pins]
  while {[llength $pins]} {
    set first [lindex $pins 0 0]
    set count 1
    while {$count < [llength $pins] && $count < $tie_share_fanout &&
           [lindex $pins $count 0] - $first <= [to_dbu $tie_share_span]} {
      incr count
    }
    set group [lrange $pins 0 [expr {$count - 1}]]
    set pins [lrange $pins $count end]
    lassign [lindex $group [expr {$count / 2}]] x tie load net
    foreach pin $group {
      lassign $pin other_x other_tie other_load other_net
      if {$other_tie eq $tie} continue
      $other_load disconnect
      $other_load connect $net
      odb::dbInst_destroy $other_tie
      odb::dbNet_destroy $other_net
      incr removed_ties
    }
    if {$count > 1} {
      lappend shared_nets [$net getName]
    }
  }
}
if {[llength $shared_nets]} {
  set_dont_touch [get_nets $shared_nets]
}
puts "ties: [llength $shared_nets] tie cells now serve several SRAM pins, $removed_ties removed"

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# the timed placement pulls the port buffers towards their loads: each goes back to the core's edge level
# with its pin, and legalization keeps it there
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
