source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage floorplan
swap_scan_flops $scan_enable_port
save_stage scan_swap
