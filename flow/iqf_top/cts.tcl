source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] regions.tcl]

open_corners place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file delete -force $build_dir/cts.timing.rpt
estimate_parasitics -placement
report_corners cts placed
set hand_placed [llength [get_cells -hier $hand_cells]]

# Leaves of eight at most for the kit's fanout limit. The builder takes each partition's clk pin as a sink
# with the clock tree path of its view, so the partitions' registers are balanced against the top's own.
# clk_test is no clock here, and the delay line and muxes of the shift clocks stay as placed.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file $build_dir/cts.tree.rpt
join_regions

read_built_constraints
estimate_parasitics -placement
report_corners cts tree
report_tree_balance cts

# The builder balances each partition's pin against the late end of its view's clock tree path, which
# leaves the partition's registers ahead of the top's on average. Buffers at the pin take up that offset,
# since the port budgets count from the mean at both levels. A buffer that would leave the pin further
# from the mean than it found it is taken out again, since one buffer's delay follows the pin's load.
set top_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk_core] slow]]
set link_mean [lindex [dict get $partition_latency slow] 1]
foreach link [lsort [get_cells -hier -filter "ref_name == $partition"]] {
  set pin [get_pins [get_full_name $link]/clk]
  set name [get_full_name $link]_clk_trim
  set trims 0
  while {[set ahead [expr {$top_mean - $link_mean - [pin_arrival $pin slow]}]] >= $trim_step / 2} {
    set trim [insert_buffer -buffer_cell $trim_cell -load_pins [list $pin] -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set after [expr {$top_mean - $link_mean - [pin_arrival $pin slow]}]
    if {abs($after) >= abs($ahead)} {
      puts [format "tree: a trim buffer at %s would move it from %.3f to %.3f ns off the mean, taken out" \
        [get_full_name $pin] $ahead $after]
      remove_buffers [get_full_name $trim]
      estimate_parasitics -placement
      break
    }
    set_dont_touch $trim
    incr trims
  }
  puts "tree: $trims trim buffers at [get_full_name $pin]"
}

# In shift the register port's flops and the top's other flops form one group on one tap of the delay
# line, so the register clock's short tree waits behind delay cells at its mux until it is as late as the
# core clock's.
report_shift_balance cts
set delays {}
while {[tree_latency clk_core $core_mux slow] - [tree_latency clk_reg $register_mux slow] > $register_delay_step / 2} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $register_mux/X]] -filter "direction == input"]
  lappend delays [insert_buffer -buffer_cell $register_delay_cell -load_pins $loads \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  estimate_parasitics -placement
}
if {[llength $delays]} {
  set_dont_touch $delays
}
puts "shift: [llength $delays] delay cells ahead of the register clock's tree"
join_regions
estimate_parasitics -placement
report_tree_balance cts
report_shift_balance cts

# setup first, then hold at both corners; new and moved cells join the region where they stand
repair_design
repair_timing -setup -setup_margin $setup_margin
join_regions
report_corners cts setup

repair_timing -hold -hold_margin $hold_margin
repair_design
join_regions
detailed_placement
check_placement -verbose

if {[llength [get_cells -hier $hand_cells]] != $hand_placed} {
  error "cts: [llength [get_cells -hier $hand_cells]] hand-placed kit cells left of $hand_placed"
}

estimate_parasitics -placement
report_corners cts hold
report_tree_balance cts
report_shift_balance cts
report_hold_area

report_corner_paths cts
report_design_area

save_stage cts
