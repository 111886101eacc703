# openroad -exit -no_init scripts/layout_targets.tcl, with TARGETS_LEVEL (iqf_link or iqf_top) and
# TARGETS_LAYOUT (a routed DEF, or a database that this openroad can read) set
set level $::env(TARGETS_LEVEL)
set layout $::env(TARGETS_LAYOUT)
source flow/$level/settings.tcl

set floorplan_target $utilization_target
set utilization_target [setting TARGETS_UTILIZATION [dict get {iqf_link 0.48 iqf_top 0.52} $level]]
set max_channel [setting TARGETS_MAX_CHANNEL 25.0]
set channel_tolerance 0.5
set max_hold_share [setting TARGETS_MAX_HOLD_SHARE 0.10]
set hold_pattern {hold[0-9]*}
set sdc_files [setting TARGETS_SDC [lsort [glob flow/sdc/common.sdc flow/sdc/${level}_*.sdc]]]
set spef_file [setting TARGETS_SPEF [file rootname $layout].spef]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "PASS: $message"
}
proc figure {message} {
  puts "figure: $message"
}
proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc box_area {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}
proc overlap_area {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {[um $width] * [um $height]}
}

if {![file exists $layout]} {
  puts "FAIL: no layout at $layout"
  exit 1
}
read_kit
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "layout_targets: $level from $layout"

# standard cells by kind, fill and decap apart
foreach kind {logic fill tap} {
  set count($kind) 0
  set area($kind) 0.0
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  switch -- [$master getType] {
    CORE_SPACER { set kind fill }
    CORE_WELLTAP { set kind tap }
    default { set kind logic }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [box_area [$inst getBBox]]}]
  if {$kind eq "logic"} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  puts "FAIL: no standard cell in $layout"
  exit 1
}
figure [format "standard cells without fill and taps: %d cells, %.0f um2" $count(logic) $area(logic)]
figure [format "fill and decap cells: %d cells, %.0f um2" $count(fill) $area(fill)]
figure [format "tap cells: %d cells, %.0f um2" $count(tap) $area(tap)]

# the area where cells can go: rows less macros and hard blockages, for the top the strip west of the
# partitions alone
set west_edge [$die xMax]
foreach inst $macros {
  set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
}
set rows_area 0.0
set strip_right [$die xMin]
set band_bottom [$die yMax]
set band_top [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$level eq "iqf_top" && [$box xMax] > $west_edge} continue
  set rows_area [expr {$rows_area + [box_area $box]}]
  foreach inst $macros {
    set rows_area [expr {$rows_area - [overlap_area $box [$inst getBBox]]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set rows_area [expr {$rows_area - [overlap_area $box [$blockage getBBox]]}]
  }
  set strip_right [expr {max($strip_right, [$box xMax])}]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}
set counted_area 0.0
set outside_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  if {$level eq "iqf_top" && [$box xMin] >= $strip_right} {
    set outside_area [expr {$outside_area + [box_area $box]}]
  } else {
    set counted_area [expr {$counted_area + [box_area $box]}]
  }
}
if {$level eq "iqf_top"} {
  figure [format "standard cells in the strip %.0f um2, in the port column %.0f um2" $counted_area $outside_area]
}

# utilization against the target of the outline
set region [expr {$level eq "iqf_top" ? "the strip" : "the band"}]
if {$floorplan_target != $utilization_target} {
  figure [format "the floorplan settings size %s for %.0f%%" $region [expr {100 * $floorplan_target}]]
}
if {$rows_area <= 0} {
  fail "utilization: no row in $region"
} else {
  set utilization [expr {$counted_area / $rows_area}]
  set text [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of %s), at most %.0f%%" \
    [expr {100 * $utilization}] $counted_area $rows_area $region [expr {100 * $utilization_target}]]
  if {$utilization > $utilization_target} {
    fail $text
  } else {
    pass $text
  }
}

# outline that the target gives for the cells placed now, derived as for the floorplan
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set band [um [expr {$band_top - $band_bottom}]]
figure [format "outline now: %.2f x %.2f um, %.0f um2" $width $height [expr {$width * $height}]]
if {$level eq "iqf_link"} {
  set new_band [snap_up [expr {$counted_area / $utilization_target / $width}] $row_height]
  set new_width $width
  set new_height [expr {$height - $band + $new_band}]
  figure [format "band at %.0f%%: %.2f um, %.0f rows" [expr {100 * $utilization_target}] $new_band \
    [expr {round($new_band / $row_height)}]]
} else {
  # the top stacks the partitions at the outline that their own target gives
  set partition_figures [setting TARGETS_PARTITION_FIGURES ""]
  set partition_height ""
  if {$partition_figures ne "" && [file exists $partition_figures]} {
    regexp -line {^figure: outline at \d+%: [0-9.]+ x ([0-9.]+) um} [read [open $partition_figures]] -> partition_height
  }
  if {$partition_height eq "" || ![llength $macros]} {
    fail "outline: no partition outline in '$partition_figures'"
    set new_width $width
    set new_height $height
  } else {
    set placed_height [um [expr {[[[lindex $macros 0] getBBox] yMax] - [[[lindex $macros 0] getBBox] yMin]}]]
    set strip_width [um [expr {$strip_right - [$die xMin]}]]
    set new_band [expr {$band + [llength $macros] * ($partition_height - $placed_height)}]
    set new_strip [snap_up [expr {$counted_area / $utilization_target / $new_band}] $site_width]
    set new_width [expr {$width - $strip_width + $new_strip}]
    set new_height [expr {$height - $band + $new_band}]
    figure [format "strip at %.0f%%: %.2f um wide, core %.2f um high with partitions of %.2f um" \
      [expr {100 * $utilization_target}] $new_strip $new_band $partition_height]
  }
}
figure [format "outline at %.0f%%: %.2f x %.2f um, %.0f um2" [expr {100 * $utilization_target}] \
  $new_width $new_height [expr {$new_width * $new_height}]]

# channels: between the partitions and beside the strip at the top, between SRAMs of a row in the partition
set channels {}
if {$level eq "iqf_top"} {
  set planned $channel
  set stacked [lsort -integer -decreasing -index 0 [lmap inst $macros { list [[$inst getBBox] yMin] $inst }]]
  foreach upper [lrange $stacked 0 end-1] lower [lrange $stacked 1 end] {
    set upper [lindex $upper 1]
    set lower [lindex $lower 1]
    lappend channels "[$upper getName] to [$lower getName]" \
      [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
  foreach inst $macros {
    lappend channels "strip to [$inst getName]" [um [expr {[[$inst getBBox] xMin] - $strip_right}]]
  }
  set expected 7
} else {
  set planned $sram_gap
  set srams [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]]
  foreach west $srams {
    set west [lindex $west 1]
    set a [$west getBBox]
    foreach east $srams {
      set east [lindex $east 1]
      set b [$east getBBox]
      if {[$b xMin] < [$a xMax] || [$b yMin] >= [$a yMax] || [$a yMin] >= [$b yMax]} continue
      lappend channels "[$west getName] to [$east getName]" [um [expr {[$b xMin] - [$a xMax]}]]
    }
  }
  set expected 2
}
if {[llength $macros] != 4 || [dict size $channels] != $expected} {
  fail "channels: $expected expected, found [dict size $channels] between [llength $macros] macros"
}
dict for {name gap} $channels {
  set text [format "channel %s %.2f um, at most %.1f um, planned %.2f um" $name $gap $max_channel $planned]
  if {$gap > $max_channel || abs($gap - $planned) > $channel_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

# cells that hold repair added, by the names it gives them
set hold_count 0
set hold_area 0.0
foreach inst $cells {
  if {![string match $hold_pattern [$inst getName]]} continue
  incr hold_count
  set hold_area [expr {$hold_area + [box_area [$inst getBBox]]}]
}
set share [expr {$hold_area / $area(logic)}]
set text [format "hold buffers %d cells, %.0f um2, %.1f%% of the standard-cell area, limit %.0f%%" \
  $hold_count $hold_area [expr {100 * $share}] [expr {100 * $max_hold_share}]]
if {$share >= $max_hold_share} {
  fail $text
} else {
  pass $text
}

# clock-path slew limits in the constraints: -clock_path, or a limit on the design or on clocks that does
# not name -data_path
set limits {}
set unread 0
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "clock-path slew: no constraints at $sdc"
    continue
  }
  set text [string map [list "\\\n" " "] [read [open $sdc]]]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] ne "set_max_transition"} continue
    if {"-clock_path" ni $words && ("-data_path" in $words || ![regexp {current_design|_clocks} $line])} continue
    set value [lsearch -inline -regexp [lrange $words 1 end] {^[0-9]*\.?[0-9]+(e-?[0-9]+)?$}]
    if {$value eq ""} {
      fail "clock-path slew: cannot read the limit in $sdc: [join $words]"
      incr unread
      continue
    }
    lappend limits [list $value "$sdc: [join $words]"]
  }
}

# worst slew on the clock nets at the slow corner, from the routed parasitics
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![file exists $spef_file]} {
  fail "clock-path slew: no parasitics at $spef_file"
} else {
  read_spef $spef_file
  set worst 0.0
  set worst_pin ""
  set pins 0
  set unknown 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        incr unknown
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {!$pins || $unknown} {
    fail "clock-path slew: $pins pins of clock nets timed, $unknown not found"
  } elseif {![llength $limits] && !$unread} {
    puts [format "NOT LIMITED: clock-path slew not limited by the SDC (no clock-path set_max_transition in %d files),\
      worst %.3f ns at %s over %d pins" [llength $sdc_files] $worst $worst_pin $pins]
  } elseif {[llength $limits]} {
    set limit [lindex [lsort -real -index 0 $limits] 0]
    set text [format "clock-path slew worst %.3f ns at %s over %d pins, limit %s ns (%s)" \
      $worst $worst_pin $pins {*}$limit]
    if {$worst > [lindex $limit 0]} {
      fail $text
    } else {
      pass $text
    }
  }
}

if {$failures} {
  puts "layout_targets: $failures failures in $layout"
  exit 1
}
puts "layout_targets: $level passed"
