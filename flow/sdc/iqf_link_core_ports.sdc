set outside [at_mean_arrival clk_core]

# Inputs from the top's strip come at least 0.147 ns after the partition's mean clock at the fast corner,
# and the timer's 0.50 ns (release 1.2, flat). The minimum budgets take 0.1 and 0.3 ns of that, so the
# partition pads no input that the top's own cells and wires already delay, and the top closes hold at these
# pins against the partition's views. Link and scan inputs come from the port column and stay at 0.
set strip_min 0.1
set timer_min 0.3

# baseband slices in the top's strip
set baseband_in [get_ports {bb_tx_tdata* bb_tx_tuser bb_rx_tready}]
set baseband_out [get_ports {bb_rx_tdata* bb_rx_tdest* bb_rx_tuser bb_rx_tvalid}]
set_input_delay {*}$outside -min $strip_min $baseband_in
set_input_delay {*}$outside -max 3.0 $baseband_in
set_output_delay {*}$outside -min 0.0 $baseband_out
set_output_delay {*}$outside -max 3.0 $baseband_out

# the transmit slice's ready path, through the partition's logic alone
set ready_in [get_ports {bb_tx_tdest* bb_tx_tvalid}]
set_input_delay {*}$outside -min $strip_min $ready_in
set_input_delay {*}$outside -max 2.0 $ready_in
set_output_delay {*}$outside -min 0.0 [get_ports bb_tx_tready]
set_output_delay {*}$outside -max 3.5 [get_ports bb_tx_tready]

# link ports through the east buffer column
set link_in [get_ports {link_rx_data* link_rx_k*}]
set link_out [get_ports {link_tx_data* link_tx_k*}]
set_input_delay {*}$outside -min 0.0 $link_in
set_input_delay {*}$outside -max 5.0 $link_in
set_output_delay {*}$outside -min 0.0 $link_out
set_output_delay {*}$outside -max 5.5 $link_out

# tables, commit and management word from the top's registers
set control_in [get_ports {cfg_tx_table* cfg_rx_table* cfg_commit}]
set_input_delay {*}$outside -min $strip_min $control_in
set_input_delay {*}$outside -max 3.0 $control_in
set_input_delay {*}$outside -min $strip_min [get_ports mgmt_tx_word*]
set_input_delay {*}$outside -max 3.5 [get_ports mgmt_tx_word*]

# frame timer and reset synchronizer at the middle of the strip
set timer_in [get_ports {tmr_bf_strobe tmr_x* tmr_hfn* tmr_bfn* tmr_cyc* rst_n}]
set_input_delay {*}$outside -min $timer_min $timer_in
set_input_delay {*}$outside -max 5.0 $timer_in

# status into the top's counters and registers
set status_out [get_ports {stat_* mgmt_rx_word*}]
set_output_delay {*}$outside -min 0.0 $status_out
set_output_delay {*}$outside -max 5.0 $status_out

# scan ports, idle outside shift
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$outside -max 6.0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
