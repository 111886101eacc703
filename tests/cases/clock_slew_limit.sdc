# a clock-path slew limit below what the routed trees reach, added to the level's own constraints
set_max_transition 0.1 -clock_path [all_clocks]
