# Register handshake between clk_reg and clk_core. Each crossing is bounded to one core period from its
# launch, ignoring clock latency, and has no hold check, since the receiving side does not sample it in a
# fixed cycle.

# request level into the core's two-stage synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_req_sync.stage1*/D]
# request level into the core's two-stage synchronizer
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_req_sync.stage1*/D]

# register reset into the core's two-stage synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_reg_reset_sync.stage1*/D]
# register reset into the core's two-stage synchronizer
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins u_reg_port.u_reg_reset_sync.stage1*/D]

# address, data and direction in hold registers, stable for two core cycles before the synchronized request loads them
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_reg_port.core_*/D]
# address, data and direction in hold registers, stable for two core cycles before the synchronized request loads them
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins u_reg_port.core_*/D]

# acknowledge level into the register side's two-stage synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_ack_sync.stage1*/D]
# acknowledge level into the register side's two-stage synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_reg_port.u_ack_sync.stage1*/D]

# core reset into the register side's two-stage synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_reset_sync.stage1*/D]
# core reset into the register side's two-stage synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_reset_sync.stage1*/D]

# core reset at the register side's second pair of stages, which it clears at once and whose release
# the two stages take
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_up_sync.stage*/RESET_B]
# core reset at the register side's second pair of stages, which it clears at once and whose release
# the two stages take
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_reg_port.u_core_up_sync.stage*/RESET_B]

# answer data and error, held in the core until the synchronized acknowledge loads them
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg_port.rdata_q*/D u_reg_port.reg_err*/D}]
# answer data and error, held in the core until the synchronized acknowledge loads them
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg_port.rdata_q*/D u_reg_port.reg_err*/D}]
