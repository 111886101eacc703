source [file join [file dirname [info script]] settings.tcl]

# corners of the repairs, the partition by its routed view at each
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C}
}
set layout_dont_use {
  sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# latency from the partition's clk pin to its registers at each corner (least, mean, most), from the
# routed partition with the flow's extraction, as scripts/partition_latency.tcl reports it; make
# partition-latency fails where the two differ
set partition_latency {
  slow {1.334 1.425 1.482}
  fast {0.574 0.611 0.638}
}

# clock tree; a partition's pin takes a trim buffer for each step that its registers run ahead of the
# top's at the slow corner
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.15
set trim_cell sg13g2_buf_1
set trim_step 0.11

# in shift the top's two trees run from one tap of the delay line, each behind its own mux
set core_mux u_test_clocks.u_top_mux.u_cell
set register_mux u_test_clocks.u_top_reg_mux.u_cell
set register_delay_cell sg13g2_dlygate4sd3_1
set register_delay_step 0.53

# repairs
set setup_margin 0.05
# Hold before routing is repaired only where it fails: a margin just under zero leaves out the repair's own
# padding of ends that meet narrowly, which took 600 buffers here. The post-route repair on extracted
# wires then takes hold to the margin that sign-off needs, since the flow's extraction read fast-corner hold
# up to 0.02 ns better than sign-off.
set hold_margin -0.001
set routed_hold_margin 0.05
set hold_area_limit 0.10

# Signals stop at TopMetal1: the router does not know the wide-line spacing of TopMetal2 (TM2.bR), and a
# signal wire beside a strap broke it.
set max_routing_layer TopMetal1

# global route
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_thread_count 8
set route_seed 1

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

proc open_corners {stage} {
  global build_dir thread_count corner_libs kit_dir platform_dir layout_dont_use partition partition_dir
  set_thread_count $thread_count
  define_corners {*}[dict keys $corner_libs]
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $partition_dir/$partition.lef
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $kit_dir/$lib.lib
    }
    read_liberty -corner $corner $partition_dir/${partition}_$corner.lib
  }
  read_db $build_dir/$stage.odb
  set_dont_use $layout_dont_use
}

# constraints with the tree's latencies: port delays count from the registers' mean clock arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  # The layout constraints leave scan_en free, and through the shift muxes' selects it reaches every
  # register's clock, the reference pin of its own input delay among them. The selects change only with the
  # clocks stopped, so their arcs are cut here, and no loop is left to the timer.
  set_disable_timing -from S -to X [get_cells u_test_clocks.u_*_mux.u_cell]
}

proc standard_cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# hold buffers, which repair names hold*, against their share of the cell area
proc report_hold_area {} {
  global hold_area_limit
  set area [standard_cell_area hold*]
  set share [expr {$area / [standard_cell_area]}]
  puts [format "hold: %d buffers, %.0f um2, %.2f%% of the cell area" [llength [get_cells -quiet hold*]] $area [expr {100 * $share}]]
  if {$share > $hold_area_limit} {
    error "hold: buffers take more than [expr {100 * $hold_area_limit}]% of the cell area"
  }
}

proc report_corners {stage label} {
  global build_dir
  set channel [open $build_dir/$stage.timing.rpt a]
  foreach corner {slow fast} {
    set line [format "%s: %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $channel $line
  }
  close $channel
}

proc report_corner_paths {stage} {
  global build_dir
  set report $build_dir/$stage.paths.rpt
  file delete -force $report
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
    report_checks -corner $corner -path_delay min_max -fields {fanout capacitance slew} -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Core clock at the top's registers and, through each partition's clk pin and its own latency, at the
# partition's registers: insertion delay is the latest of these, skew the spread of all of them.
proc report_tree_balance {stage} {
  global build_dir partition partition_latency
  set channel [open $build_dir/$stage.timing.rpt a]
  set sinks [::clock_arrival::sinks clk_core]
  set links [lsort [get_cells -hier -filter "ref_name == $partition"]]
  foreach corner {slow fast} {
    set times [dict values [dict get $sinks $corner]]
    set line [format "tree: %s top registers %d, %.3f to %.3f ns, mean %.3f" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [::clock_arrival::mean [dict get $sinks $corner]]]
    lassign [dict get $partition_latency $corner] least mean most
    foreach link $links {
      set arrival [pin_arrival [get_pins [get_full_name $link]/clk] $corner]
      lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
      append line [format ", %s clk %.3f (mean %.3f)" [get_full_name $link] $arrival [expr {$arrival + $mean}]]
    }
    set line [format "%s; insertion %.3f ns, skew %.3f ns" $line [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "tree: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# mean latency of a clock's registers behind the mux that selects it
proc tree_latency {clock mux corner} {
  set sinks [dict get [::clock_arrival::sinks $clock] $corner]
  expr {[::clock_arrival::mean $sinks] - [pin_arrival [get_pins $mux/X] $corner $clock]}
}

proc report_shift_balance {stage} {
  global build_dir core_mux register_mux
  set channel [open $build_dir/$stage.timing.rpt a]
  foreach corner {slow fast} {
    set core [tree_latency clk_core $core_mux $corner]
    set register [tree_latency clk_reg $register_mux $corner]
    set line [format "shift: %s core tree %.3f ns, register tree %.3f ns, apart %.3f ns" $corner $core $register \
      [expr {$core - $register}]]
    puts $line
    puts $channel $line
  }
  close $channel
}
