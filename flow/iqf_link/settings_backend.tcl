source [file join [file dirname [info script]] settings.tcl]

# corners of the repairs
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_sram/lib/%s_slow_1p08V_125C}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C sg13g2_sram/lib/%s_fast_1p32V_m55C}
}
set layout_dont_use {
  sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.15

# repairs
set setup_margin 0.05
# Hold before routing is repaired to a small margin, and the post-route repair on extracted wires takes it
# to the margin that sign-off needs: the flow's extraction read fast-corner hold 0.02 ns better than sign-off.
set hold_margin 0.03
set routed_hold_margin 0.05
set hold_area_limit 0.10

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_thread_count 8
set route_seed 1

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

proc open_corners {stage} {
  global build_dir thread_count corner_libs kit_dir platform_dir sram_master layout_dont_use
  set_thread_count $thread_count
  define_corners {*}[dict keys $corner_libs]
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $kit_dir/[format $lib $sram_master].lib
    }
  }
  read_db $build_dir/$stage.odb
  set_dont_use $layout_dont_use
}

# constraints with the tree's latencies: port delays count from the registers' mean clock arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
}

proc cell_area {{pattern *}} {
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
  set area [cell_area hold*]
  set share [expr {$area / [cell_area]}]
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
    report_clock_skew -corner $corner >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
