source [file join [file dirname [info script]] settings_backend.tcl]

open_corners eco_route
read_built_constraints

filler_placement $filler_cells
global_connect
check_placement -verbose

# extraction drops the router's patches, so the layout is written first
save_stage final 1
write_verilog $build_dir/final.v

file delete -force $build_dir/final.timing.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners final extracted
report_tree_balance final
report_shift_balance final
report_corner_paths final

# the paths through the new gates, and through the loss nets that each gate joined
foreach corner {slow fast} {
  foreach gate [lsort [get_cells eco_rtd_valid_clear_*]] {
    set name [get_full_name $gate]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]]
    set loss_driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]] -filter "direction == output"]
    set gate_paths [list [find_timing_paths -through [get_pins $name/Y] -corner $corner -path_delay max] \
      [find_timing_paths -through [get_pins $name/Y] -corner $corner -path_delay min]]
    set loss_paths [list [find_timing_paths -through $loss_driver -corner $corner -path_delay max] \
      [find_timing_paths -through $loss_driver -corner $corner -path_delay min]]
    set slacks [lmap path [concat $gate_paths $loss_paths] { get_property $path slack }]
    puts [format "eco: %s %s setup %.3f ns, hold %.3f ns; through %s setup %.3f ns, hold %.3f ns" $corner $name \
      {*}[lrange $slacks 0 1] [get_full_name $loss_driver] {*}[lrange $slacks 2 3]]
    if {[tcl::mathfunc::min {*}$slacks] < 0} {
      error "eco: a path through $name misses at the $corner corner"
    }
  }
}

report_hold_area
report_design_area
