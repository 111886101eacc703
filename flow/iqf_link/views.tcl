source [file join [file dirname [info script]] settings.tcl]

# one corner a session: with several corners loaded, every view would take the slow corner's clock-to-output
set corner [setting LAYOUT_CORNER slow]
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_sram/lib/%s_slow_1p08V_125C}
  typ {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C sg13g2_sram/lib/%s_typ_1p20V_25C}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C sg13g2_sram/lib/%s_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "views: no corner $corner"
}

set_thread_count $thread_count
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit_dir/[format $lib $sram_master].lib
}
read_db $build_dir/place.odb

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# the timing view takes no driving cell at the ports, or every arc would count it
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
