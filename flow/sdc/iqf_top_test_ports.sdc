source [file join [file dirname [info script]] iqf_top_port_groups.sdc]
set tester [at_mean_arrival clk_test]

# The tester drives and strobes each group's chains at the group's own times after the clk_test edge at the
# port, within 1 ns. Budgets count from the mean arrival at the registers, which moves by more than a stagger
# step between corners, so each window is the tester's time less this corner's mean. The budgets in the
# sign-off configuration are the slow corner's windows, 0.3 ns inside them, and a faster corner's window
# is widened to hold them, which only adds pessimism there.
set mean [mean_clock_arrival clk_test]

# links 0 and 1 and the top, driven 30 ns after the edge
set early_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$tester -min [expr {min(29.0 - $mean, 10.0)}] $early_in
set_input_delay {*}$tester -max [expr {max(31.0 - $mean, 11.4)}] $early_in

# links 2 and 3, driven 6 ns after an edge, for the capture at the next one
set late_in [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$tester -min [expr {min(45.0 - $mean, 26.0)}] $late_in
set_input_delay {*}$tester -max [expr {max(47.0 - $mean, 27.4)}] $late_in

# Strobes, as output delays of the period less the strobe time. Links 0 and 1 are strobed 30 ns after the
# edge, the top 35 ns after it, link 2 4 ns and link 3 8 ns into the next period.
set out_links01 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$tester -min [expr {min(9.0 + $mean, 28.6)}] $out_links01
set_output_delay {*}$tester -max [expr {max(11.0 + $mean, 30.0)}] $out_links01
set out_top [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$tester -min [expr {min(4.0 + $mean, 23.6)}] $out_top
set_output_delay {*}$tester -max [expr {max(6.0 + $mean, 25.0)}] $out_top
set out_link2 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$tester -min [expr {min(-5.0 + $mean, 14.6)}] $out_link2
set_output_delay {*}$tester -max [expr {max(-3.0 + $mean, 16.0)}] $out_link2
set out_link3 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$tester -min [expr {min(-9.0 + $mean, 10.6)}] $out_link3
set_output_delay {*}$tester -max [expr {max(-7.0 + $mean, 12.0)}] $out_link3

# functional ports, held steady in shift, on the top group's times
foreach group [list $baseband_in $link_in $register_in] {
  set_input_delay {*}$tester -min 8.5 $group
  set_input_delay {*}$tester -max 22.0 $group
}
foreach group [list $baseband_out $link_out $register_out] {
  set_output_delay {*}$tester -min 13.0 $group
  set_output_delay {*}$tester -max 26.5 $group
}
