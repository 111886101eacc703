source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage floorplan
swap_scan_flops $scan_enable_port
enable_gates_in_test $scan_enable_port sg13g2_slgcp_1
save_stage scan_swap
