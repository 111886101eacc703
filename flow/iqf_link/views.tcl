source [file join [file dirname [info script]] settings.tcl]

open_stage place

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# the timing view takes no driving cell at the ports, or every arc would count it
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
estimate_parasitics -placement
write_timing_model -library_name $design -cell_name $design $build_dir/$design.lib
