source [file join [file dirname [info script]] settings.tcl]

open_stage grid
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -density $place_density -random_seed $place_seed

save_stage global_place
