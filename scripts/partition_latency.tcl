# Clock latency from the partition's clk pin to its registers at one corner, as the top's settings
# take it (partition_latency in flow/iqf_top/settings_backend.tcl): least, mean and most of each
# register's rising arrival, midway between early and late, on the routed partition with the flow's
# extraction and its layout constraints (the driving cell at clk included). One corner a session, since
# with several loaded the arrivals mix them.
#   LATENCY_CORNER=slow|fast LATENCY_DIR=<partition build folder> \
#     sta -no_init -exit scripts/partition_latency.tcl
set corner $::env(LATENCY_CORNER)
set dir $::env(LATENCY_DIR)
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "partition_latency: no corner $corner"
}
lassign [dict get $views $corner] cell_view memory_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach path [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
                $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_view.lib \
                $dir/final.v $dir/final.spef flow/sdc/iqf_link_layout.sdc] {
  if {![file readable $path]} {
    error "partition_latency: missing $path"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_view.lib
read_verilog $dir/final.v
link_design iqf_link
read_spef $dir/final.spef
read_sdc flow/sdc/iqf_link_layout.sdc
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "partition_latency: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
if {[llength $arrivals] < 1000} {
  error "partition_latency: only [llength $arrivals] registers"
}
set sum 0.0
foreach value $arrivals {
  set sum [expr {$sum + $value}]
}
puts [format "partition_latency %s registers %d {%.3f %.3f %.3f}" $corner [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
