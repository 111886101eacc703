source [file join [file dirname [info script]] settings_backend.tcl]

open_corners eco
read_built_constraints

# fill cells alone: the kit's decap cells break M1.b once wires lie beside them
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
report_corner_paths final

report_hold_area
report_design_area
