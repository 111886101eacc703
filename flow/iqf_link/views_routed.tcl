source [file join [file dirname [info script]] settings_backend.tcl]

# one corner a session: with several corners loaded, every view would take the slow corner's clock-to-output
set corner [setting LAYOUT_CORNER slow]
set view_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C sg13g2_sram/lib/%s_slow_1p08V_125C}
  typ {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C sg13g2_sram/lib/%s_typ_1p20V_25C}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C sg13g2_sram/lib/%s_fast_1p32V_m55C}
}
if {![dict exists $view_libs $corner]} {
  error "views: no corner $corner"
}
set view_dir $build_dir/routed

# Each view reads the sign-off extraction of its own corner (max RC at slow, min RC at fast), since the
# flow's own extraction is nominal and left the views optimistic against flat timing.
set rc_dir [setting LAYOUT_VIEW_RC $build_dir/extract/parasitics]
set rc_file $rc_dir/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
if {![file readable $rc_file]} {
  error "views: no sign-off extraction $rc_file"
}
if {[file mtime $rc_file] < [file mtime $build_dir/final.odb]} {
  error "views: $rc_file is older than $build_dir/final.odb"
}

set_thread_count $thread_count
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
foreach lib [dict get $view_libs $corner] {
  read_liberty $kit_dir/[format $lib $sram_master].lib
}
read_db $build_dir/final.odb

# The top's router and antenna repair read the abstract's gate area behind each input and the diffusion of
# each output's driver. A signal pin without them must have nothing behind it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set channel [open $view_dir/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set block [ord::get_db_block]
  set counted 0
  set open_pins {}
  set name ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set signal 1
      set antenna 0
    } elseif {$name ne "" && [regexp {^    USE (POWER|GROUND)} $line]} {
      set signal 0
    } elseif {$name ne "" && [regexp {^    ANTENNA(GATE|DIFF)AREA } $line]} {
      set antenna 1
    } elseif {$name ne "" && $line eq "  END $name"} {
      if {$signal && $antenna} {
        incr counted
      } elseif {$signal} {
        if {[llength [[[$block findBTerm $name] getNet] getITerms]]} {
          error "views: pin $name has cells behind it but no antenna area in the abstract"
        }
        lappend open_pins $name
      }
      set name ""
    }
  }
  if {$counted == 0} {
    error "views: no pin of the abstract has an antenna area"
  }
  puts "views: antenna area on $counted pins, none needed on [llength $open_pins] pins with nothing behind them ([join $open_pins {, }])"
}

# the timing view takes no driving cell at the ports, or every arc would count it
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
read_built_constraints
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
read_spef $rc_file
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
