create_clock -name clk_test -period 40.0 [get_ports clk]

# shift mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# shift mode: flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_link_test_ports.sdc]
