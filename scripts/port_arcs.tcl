# Port arcs of the top at one corner, either from its timing view or flat from both levels' netlists and
# parasitics, under the same boundary: no driving cell, ideal input slew, 10 fF on every output, the derates
# of the constraints and no uncertainty. Each line gives an input's setup and hold value, or an output's
# latest and earliest clock-to-output delay, which is what the view's arc at that slew and load states.
set view $::env(ARCS_VIEW)
set corner $::env(ARCS_CORNER)
set inputs $::env(ARCS_INPUTS)
set outputs $::env(ARCS_OUTPUTS)
sta::set_thread_count [expr {[info exists ::env(ARCS_THREADS)] ? $::env(ARCS_THREADS) : 4}]

set views {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cell_view memory_view rc_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# the top's ports, from its netlist's header
proc top_ports {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module iqf_top" $text]
  set body [string range $text $start [string first "endmodule" $text $start]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
    lappend ports [list $direction [string trim $range] $name]
  }
  if {![llength $ports]} {
    error "port arcs: no ports found in $netlist"
  }
  return $ports
}

if {$view eq "model"} {
  # the view as a cell of a wrapper with the top's ports
  read_liberty $::env(ARCS_LIBERTY)
  set ports [top_ports $::env(ARCS_TOP_NETLIST)]
  set wrapper [file join $::env(ARCS_OUT) wrapper_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module port_arcs ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  iqf_top u_view ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design port_arcs
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_view.lib
  read_verilog $::env(ARCS_LINK_NETLIST)
  read_verilog $::env(ARCS_TOP_NETLIST)
  link_design -no_black_boxes iqf_top
  read_spef $::env(ARCS_TOP_RC)/$rc_view.spef
  foreach index {0 1 2 3} {
    read_spef -path u_link$index $::env(ARCS_LINK_RC)/$rc_view.spef
  }
}

# boundary
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en clk_test}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.010 [all_outputs]

proc clock_of {port} {
  expr {[string match reg_* $port] ? "clk_reg" : "clk_core"}
}
foreach port $inputs {
  set_input_delay 0.0 -clock [clock_of $port] [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0.0 -clock [clock_of $port] [get_ports $port]
}

# A path end lives only until the next search, so each one gives its figure at once.
proc worst {side figure args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "port arcs: no $side path $args"
  }
  sta::time_sta_ui [$path $figure]
}

set period {clk_core 8.138 clk_reg 20.0}
foreach port $inputs {
  set setup [expr {[dict get $period [clock_of $port]] - [worst max slack -from [get_ports $port]]}]
  set hold [expr {-[worst min slack -from [get_ports $port]]}]
  report_checks -path_delay min_max -from [get_ports $port] -digits 3
  puts [format "arc %s %s %s setup_hold %.3f %.3f" $view $corner $port $setup $hold]
}
foreach port $outputs {
  set late [worst max data_arrival_time -to [get_ports $port]]
  set early [worst min data_arrival_time -to [get_ports $port]]
  report_checks -path_delay min_max -to [get_ports $port] -digits 3
  puts [format "arc %s %s %s clock_to_output %.3f %.3f" $view $corner $port $late $early]
}
