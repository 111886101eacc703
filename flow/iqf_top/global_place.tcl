source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

open_stage grid
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# each link's logic beside its partition, the register port, timer and clock entry at the middle
make_regions $middle_density

global_placement -density $place_density -random_seed $place_seed

save_stage global_place
