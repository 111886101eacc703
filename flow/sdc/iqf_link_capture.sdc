create_clock -name clk_core -period 8.138 [get_ports clk]

# capture mode: test logic on, the top takes the reset from its port
set_case_analysis 1 [get_ports test_mode]
# capture mode: flops take their data inputs at speed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_link_core_ports.sdc]
