set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the platform's LEFs, which sign-off reads too; their via rules differ from the kit's own
proc read_kit {} {
  global kit_dir platform_dir sram_master extra_lefs extra_libs
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
  foreach lef $extra_lefs { read_lef $lef }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
  foreach lib $extra_libs { read_liberty $lib }
}

proc read_constraints {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc open_stage {stage} {
  global build_dir thread_count
  set_thread_count $thread_count
  read_kit
  read_db $build_dir/$stage.odb
}

proc save_stage {stage {def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {$def} {
    write_def $build_dir/$stage.def
  }
}

# tracks on the cells' grid, pitch 0.48 across vertical layers and 0.42 across horizontal ones
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc report_stage_timing {stage} {
  global build_dir
  set report $build_dir/$stage.timing.rpt
  report_wns > $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
}

# scan twin of each flop of the kit
proc scan_twin {master} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {[dict exists $twins $master]} {
    return [dict get $twins $master]
  }
  return ""
}

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# instance names and their masters, to tell what a repair changed
proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set census [$inst getName] [$master getName]
  }
  return $census
}

# what changed since a census, written cell by cell to a report and summed in the log
proc report_census_changes {stage before} {
  global build_dir
  set after [cell_census]
  set added {}
  set removed {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added [list $name $master]
    } elseif {[dict get $before $name] ne $master} {
      lappend resized [list $name [dict get $before $name] $master]
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend removed [list $name $master]
    }
  }
  set channel [open $build_dir/$stage.changes.rpt w]
  foreach item $added { puts $channel "added [join $item { }]" }
  foreach item $removed { puts $channel "removed [join $item { }]" }
  foreach item $resized { puts $channel "resized [join $item { }]" }
  close $channel
  if {![llength $added] && ![llength $removed] && ![llength $resized]} {
    puts "$stage: nothing changed"
    return
  }
  set kinds {}
  foreach item $added {
    dict incr kinds [lindex $item 1]
  }
  set summary [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%d %s" $count $master }]
  puts [format "%s: %d cells added (%s), %d removed, %d resized; the list is in %s.changes.rpt" $stage \
    [llength $added] [join $summary {, }] [llength $removed] [llength $resized] $stage]
}
