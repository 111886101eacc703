create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

# clk_test reaches the registers only through the shift muxes, behind which the core clock's tree serves it too
set_case_analysis 0 [get_ports clk_test]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] iqf_top_core_ports.sdc]
source [file join [file dirname [info script]] iqf_top_resets.sdc]

# Register handshake, bounded as in the functional modes. In shift both sides run on the top group's
# clk_test through their own trees, which reach their registers a few tenths of a nanosecond apart in
# either order, so here every crossing takes a floor of 0.5 ns of data path delay that hold repair meets,
# in place of the functional modes' missing hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_req_sync.stage1*/D]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_req_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_reg_reset_sync.stage1*/D]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_reg_reset_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.core_*/D]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.core_*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_ack_sync.stage1*/D]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_ack_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_reset_sync.stage1*/D]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_reset_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_up_sync.stage*/RESET_B]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_up_sync.stage*/RESET_B]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg_port.rdata_q*/D u_reg_port.reg_err*/D}]
set_min_delay 0.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg_port.rdata_q*/D u_reg_port.reg_err*/D}]

# scan_en and test_mode stay free here, so that placement and repair see the shift paths at the core period.
# Both change only while every clock is stopped, so they take no budget and are timed only into the core
# domain's registers, which keeps their trees fast.
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
# both change only while every clock is stopped
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk_reg]
# both change only while every clock is stopped
set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]
# both change only while every clock is stopped, so the shift muxes' selects need no timing
set_false_path -from [get_ports {scan_en test_mode}] -through [get_pins u_test_clocks.u_*_mux.u_cell/S]
