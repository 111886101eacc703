create_clock -name clk_core -period 8.138 [get_ports clk]

# functional mode: test logic idle
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_link_core_ports.sdc]
