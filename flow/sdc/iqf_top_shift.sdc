create_clock -name clk_test -period 40.0 [get_ports clk_test]

# shift mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# shift mode: flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# the test protocol holds clk_core low in shift
set_case_analysis 0 [get_ports clk_core]
# the register side shifts on the top group's test clock, so clk_reg is held low too
set_case_analysis 0 [get_ports clk_reg]
# The shift gates hold the receive slices' skid enables at 0, and the timer then takes those clock gates
# as closed, although scan_en at their SCE opens them. Their GATE is set to 1 so that the skid registers
# are timed on their shift clock.
set_case_analysis 1 [get_pins {u_bb_rx_slice*.u_skid_gate.u_cell/GATE}]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_top_test_ports.sdc]
source [file join [file dirname [info script]] iqf_top_resets.sdc]
