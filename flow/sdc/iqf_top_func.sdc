create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

# functional mode: test logic idle, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# clk_test runs in shift only and stays low otherwise
set_case_analysis 0 [get_ports clk_test]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_top_core_ports.sdc]
source [file join [file dirname [info script]] iqf_top_resets.sdc]
source [file join [file dirname [info script]] iqf_top_crossings.sdc]
