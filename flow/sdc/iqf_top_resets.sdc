# The resets are asynchronous to every clock. Assertion reaches the synchronizers, and in the test modes
# every flop, within one core period; removal is left to the synchronizers and to the test protocol.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# no hold or removal check on the asynchronous resets, which the line above bounds
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
