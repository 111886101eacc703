set outside [at_mean_arrival clk_test]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set functional_in [get_ports {bb_tx_tdata* bb_tx_tdest* bb_tx_tuser bb_tx_tvalid bb_rx_tready link_rx_* cfg_* tmr_* mgmt_tx_word* rst_n}]
set functional_out [get_ports {bb_tx_tready bb_rx_tdata* bb_rx_tdest* bb_rx_tuser bb_rx_tvalid link_tx_* mgmt_rx_word* stat_*}]

# each group's tester drive and strobe, seen through the group's stagger on clk_test
set_input_delay {*}$outside -min 6.0 $scan_in
set_input_delay {*}$outside -max 37.0 $scan_in
set_output_delay {*}$outside -min 7.0 $scan_out
set_output_delay {*}$outside -max 34.0 $scan_out

# functional ports, which the top's shift gates hold still; half the cycle each, for paths from inputs to outputs
set_input_delay {*}$outside -min 2.0 $functional_in
set_input_delay {*}$outside -max 16.0 $functional_in
set_output_delay {*}$outside -min 2.0 $functional_out
set_output_delay {*}$outside -max 16.0 $functional_out
