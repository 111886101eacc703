source [file join [file dirname [info script]] .. common kit.tcl]

set design [setting LAYOUT_DESIGN iqf_link]
set build_dir [setting LAYOUT_BUILD build/$design]
set view_dir [setting LAYOUT_VIEWS build/handoff/$design]

set_thread_count 4
read_db $build_dir/final.odb
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
