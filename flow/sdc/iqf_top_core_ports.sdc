source [file join [file dirname [info script]] iqf_top_port_groups.sdc]
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# baseband
set_input_delay {*}$core -min 0.0 $baseband_in
set_input_delay {*}$core -max 3.3 $baseband_in
set_output_delay {*}$core -min 0.0 $baseband_out
set_output_delay {*}$core -max 3.3 $baseband_out

# links
set_input_delay {*}$core -min 0.0 $link_in
set_input_delay {*}$core -max 4.1 $link_in
set_output_delay {*}$core -min 0.0 $link_out
set_output_delay {*}$core -max 4.1 $link_out

# register port
set_input_delay {*}$register -min 0.0 $register_in
set_input_delay {*}$register -max 9.0 $register_in
set_output_delay {*}$register -min 0.0 $register_out
set_output_delay {*}$register -max 9.0 $register_out

# scan ports, held by the tester outside shift, each on the clock of its chain's flops
set_input_delay {*}$core -min 0.0 $scan_in
set_input_delay {*}$core -max 4.1 $scan_in
set_output_delay {*}$core -min 0.0 $scan_out
set_output_delay {*}$core -max 4.1 $scan_out
set_input_delay {*}$register -min 0.0 $register_scan_in
set_input_delay {*}$register -max 4.1 $register_scan_in
set_output_delay {*}$register -min 0.0 $register_scan_out
set_output_delay {*}$register -max 4.1 $register_scan_out
