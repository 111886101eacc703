source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage global_place
read_constraints

set flops [lmap inst [[ord::get_db_block] getInsts] {
  if {![is_scan_flop $inst]} continue
  set inst
}]
stitch_scan_chains [domain_chains $flops $scan_chains $scan_chain_clocks] $scan_first_chain $scan_in_port $scan_out_port \
  $sync_first_stage $build_dir/scan_chains.txt

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
