create_clock -name clk_core -period 8.138 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_link_core_ports.sdc]

# scan_en and test_mode stay free here, so that placement and repair see the shift paths at the core period
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_en test_mode}]
