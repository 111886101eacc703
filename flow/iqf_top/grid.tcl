source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supplies of the cells and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the strip and the port column, as the floorplan left their rows
set strip_right 0
set column_left Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == 0} {
    set strip_right [expr {max($strip_right, [$box xMax] / 1e3)}]
  } else {
    set column_left [expr {min($column_left, [$box xMin] / 1e3)}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / 1e3}]

# rails, the strip's straps and a pair of narrow straps in the port column, kept clear of the partitions
# The offset is the centre of the first strap, which is VDD, and VSS follows half a pitch on. VDD goes
# nearer the west edge, whose clock entry draws the most current, since its straps are fed less well from
# the edges than VSS, whose bars lie outermost.
set strip_sets [expr {int(($strip_right - $strap_offset - ($strap_pitch + $strap_width) / 2 - 2.0) / $strap_pitch) + 1}]
set column_pitch [expr {2 * ($column_strap_width + 2.0)}]
set column_offset [expr {$column_left + $column_strap_inset}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -number_of_straps [expr {2 * $strip_sets}] -starts_with POWER
add_pdn_stripe -grid core -layer $strap_layer -width $column_strap_width -pitch $column_pitch \
  -offset $column_offset -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
pdngen

# upright TopMetal1 supply shapes: the partitions' pins and the straps just drawn
proc upright_shapes {} {
  global strap_layer
  set block [ord::get_db_block]
  set core_height [[$block getCoreArea] dy]
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    foreach net {VDD VSS} {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $strap_layer || [$box getDY] < [$master getHeight] / 2} continue
          lappend shapes [list $net [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        if {[$box getDY] < $core_height / 2} continue
        lappend shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# via arrays between TopMetal1 and TopMetal2, one definition for each size
proc top_via {width height} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set cut 900
  set pitch 1960
  set enclosure 550
  set columns [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
  set name "TopVia2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side $enclosure
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

proc add_via {swire x1 y1 x2 y2} {
  set via [top_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

proc bar {net x1 y1 x2 y2} {
  list $net [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
}

# horizontal bars, VSS outermost: two in each margin and two in each channel between partitions
set dbu [$block getDbUnitsPerMicron]
set shapes [upright_shapes]
set grid_left [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
set grid_right [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
set margin [$core yMin]
set bars {}
set gap [expr {($margin - 2 * $margin_bar_width * $dbu) / 3}]
set width [expr {$margin_bar_width * $dbu}]
lappend bars [bar VSS $grid_left [expr {$gap}] $grid_right [expr {$gap + $width}]]
lappend bars [bar VDD $grid_left [expr {2 * $gap + $width}] $grid_right [expr {2 * $gap + 2 * $width}]]
lappend bars [bar VSS $grid_left [expr {[$die yMax] - $gap - $width}] $grid_right [expr {[$die yMax] - $gap}]]
lappend bars [bar VDD $grid_left [expr {[$die yMax] - 2 * $gap - 2 * $width}] $grid_right [expr {[$die yMax] - 2 * $gap - $width}]]
set links [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [$inst getBBox] [[$inst getBBox] yMin]
}]]
set width [expr {$channel_bar_width * $dbu}]
foreach lower [lrange $links 0 end-1] upper [lrange $links 1 end] {
  set box [lindex $lower 0]
  set bottom [$box yMax]
  set top [[lindex $upper 0] yMin]
  set gap [expr {($top - $bottom - 2 * $width) / 3}]
  lappend bars [bar VSS [$box xMin] [expr {$bottom + $gap}] [$box xMax] [expr {$bottom + $gap + $width}]]
  lappend bars [bar VDD [$box xMin] [expr {$top - $gap - $width}] [$box xMax] [expr {$top - $gap}]]
}
foreach bar $bars {
  lassign $bar net x1 y1 x2 y2
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $bar_layer] $x1 $y1 $x2 $y2 STRIPE
}

# TopMetal2 straps north to south over each upright strap; the westmost, middle and eastmost wide strap
# of each rail reach both edges as its taps
set straps [lsort -unique [lmap shape $shapes { lrange $shape 0 1 }]]
set straps [lsort -integer -index 1 [lmap strap $straps {
  lassign $strap net x1
  set match [lsearch -inline -index 1 $shapes $x1]
  list $net $x1 [lindex $match 3]
}]]
set strap_bottom [expr {[tcl::mathfunc::min {*}[lmap bar $bars { lindex $bar 2 }]]}]
set strap_top [expr {[tcl::mathfunc::max {*}[lmap bar $bars { lindex $bar 4 }]]}]
foreach net {VDD VSS} {
  set own [lsearch -all -inline -index 0 $straps $net]
  set wide [lmap strap $own {
    if {[lindex $strap 2] - [lindex $strap 1] < $strap_width * $dbu} continue
    set strap
  }]
  set count [llength $wide]
  set taps {}
  for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
    lappend taps [lindex $wide [expr {round($tap * ($count - 1) / double($taps_per_edge - 1))}] 1]
  }
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach strap $own {
    lassign $strap name x1 x2
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    if {$x1 in $taps} {
      odb::dbSBox_create $swire [$tech findLayer $top_strap_layer] $x1 [$die yMin] $x2 [$die yMax] STRIPE
      odb::dbBox_create $bpin [$tech findLayer $top_strap_layer] $x1 [$die yMin] $x2 [expr {[$die yMin] + $dbu}]
      odb::dbBox_create $bpin [$tech findLayer $top_strap_layer] $x1 [expr {[$die yMax] - $dbu}] $x2 [$die yMax]
    } else {
      odb::dbSBox_create $swire [$tech findLayer $top_strap_layer] $x1 $strap_bottom $x2 $strap_top STRIPE
    }
    foreach shape [lsearch -all -inline -index 1 $shapes $x1] {
      lassign $shape - sx1 sy1 sx2 sy2
      add_via $swire $sx1 $sy1 $sx2 $sy2
    }
    foreach bar [lsearch -all -inline -index 0 $bars $net] {
      lassign $bar - bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $x2 <= $bx2} {
        add_via $swire $x1 $by1 $x2 $by2
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
