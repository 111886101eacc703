# The placer closes a region that holds cells to every other cell, whatever its type, so every cell of
# the top joins one: named cells by their names, the rest by the cells they are wired to.

proc region_of_cell {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_link\[([0-3])\]\.u_gate_link_(tx|rx)\.} $name -> link]} {
    return column$link
  }
  if {[regexp {^(g_link|u_carrier_config\.g_link|u_reg_port\.g_link)\[([0-3])\]\.} $name -> - link] ||
      [regexp {^u_bb_(tx|rx)_slice([0-3])\.} $name -> - link] ||
      [regexp {^u_carrier_config\.(cfg_commit|tx_pending|rx_pending)\[([0-3])\]} $name -> - link]} {
    return link$link
  }
  # three 16-bit event counters a link
  if {[regexp {^u_reg_port\.count\[([0-9]+)\]} $name -> bit]} {
    return link[expr {$bit / 48}]
  }
  if {[regexp {^(u_reg_port|u_frame_timer|u_test_clocks|u_core_reset_sync|u_reg_reset_sync|u_carrier_config)\.} $name]} {
    return middle
  }
  return ""
}

proc region_of_port {name} {
  if {[regexp {^bb_(tx|rx)([0-3])_} $name -> - link]} {
    return link$link
  }
  if {[regexp {^link([0-3])_} $name -> link]} {
    return column$link
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> - bit] && $bit < 16} {
    return link[expr {$bit / 4}]
  }
  return middle
}

proc region_of_partition_pin {iterm} {
  regexp {link([0-3])} [[$iterm getInst] getName] -> link
  if {[string match link_* [[$iterm getMTerm] getName]]} {
    return column$link
  }
  return link$link
}

# votes of a cell's neighbours: each net gives its other pins a share of one vote
proc neighbour_votes {inst assigned} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set others {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[[$cell getMaster] isBlock]} {
        lappend others [region_of_partition_pin $other]
      } elseif {[dict exists $assigned $cell]} {
        lappend others [dict get $assigned $cell]
      } else {
        lappend others ""
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [region_of_port [$bterm getName]]
    }
    if {![llength $others]} continue
    set share [expr {1.0 / [llength $others]}]
    foreach region $others {
      if {$region eq ""} continue
      if {[dict exists $votes $region]} {
        dict set votes $region [expr {[dict get $votes $region] + $share}]
      } else {
        dict set votes $region $share
      }
    }
  }
  return $votes
}

# cells without a region join that of the cells they are wired to, in rounds from the named ones outwards
proc spread_regions {assigned loose} {
  while {[llength $loose]} {
    set decided {}
    set left {}
    foreach inst $loose {
      set votes [neighbour_votes $inst $assigned]
      if {![dict size $votes]} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -real -decreasing -stride 2 -index 1 $votes] 0]
      lappend decided $inst $best
    }
    if {![llength $decided]} {
      foreach inst $left {
        dict set assigned $inst middle
      }
      break
    }
    set assigned [dict merge $assigned $decided]
    set loose $left
  }
  return $assigned
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

# the strip's and the column's x extent, as the floorplan left their rows
proc row_extents {} {
  set strip_right 0
  set column_left Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] == 0} {
      set strip_right [expr {max($strip_right, [$box xMax])}]
    } else {
      set column_left [expr {min($column_left, [$box xMin])}]
    }
  }
  list $strip_right $column_left
}

proc make_regions {middle_density} {
  global channel
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  lassign [row_extents] strip_right column_left

  set assigned {}
  set loose {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set region [region_of_cell [$inst getName]]
    if {$region eq ""} {
      lappend loose $inst
    } else {
      dict set assigned $inst $region
    }
  }
  set named [dict size $assigned]
  set assigned [spread_regions $assigned $loose]
  set members {}
  dict for {inst region} $assigned {
    dict lappend members $region $inst
  }
  puts "regions: $named cells by name, [llength $loose] by their wires"

  # the middle region sized for its cells, the links' regions each partition's span and half a channel
  # on either side, less the middle
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set middle_half [expr {round([cell_area [dict get $members middle]] / $middle_density / $strip_right / 2)}]
  set boxes [dict create middle [list 0 [expr {$middle - $middle_half}] $strip_right [expr {$middle + $middle_half}]]]
  set half_channel [expr {[to_dbu $channel] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {link([0-3])} [$inst getName] -> link]} continue
    set box [$inst getBBox]
    set bottom [expr {max([$core yMin], [$box yMin] - $half_channel)}]
    set top [expr {min([$core yMax], [$box yMax] + $half_channel)}]
    dict set boxes column$link [list $column_left $bottom [$die xMax] $top]
    if {$bottom < $middle && $top > $middle} {
      error "regions: partition $link spans the middle of the strip"
    } elseif {$bottom < $middle} {
      set top [expr {min($top, $middle - $middle_half)}]
    } else {
      set bottom [expr {max($bottom, $middle + $middle_half)}]
    }
    dict set boxes link$link [list 0 $bottom $strip_right $top]
  }

  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set cells [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    foreach inst $cells {
      $group addInst $inst
    }
    lassign $box x1 y1 x2 y2
    puts [format "regions: %-8s %5d cells, %6.0f um2 in %.2f %.2f %.2f %.2f (%.0f%%)" $name [llength $cells] \
      [expr {[cell_area $cells] / 1e6}] {*}[lmap value $box { expr {$value / 1e3} }] \
      [expr {100 * [cell_area $cells] / (double($x2 - $x1) * ($y2 - $y1))}]]
  }
}

# cells that a step added, or moved out of their region, join the region they stand in, or the nearest one;
# named cells stay in their own
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$block findGroup [$region getName]]
  }
  set count 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[[$inst getMaster] isBlock] || ($group ne "NULL" && [region_of_cell [$inst getName]] ne "")} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set distance Inf
    foreach {box candidate} $boxes {
      lassign $box x1 y1 x2 y2
      set away [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
      if {$away < $distance || ($away == $distance && $candidate eq $group)} {
        set distance $away
        set nearest $candidate
      }
    }
    if {$group eq $nearest} continue
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $nearest addInst $inst
    incr count
  }
  if {$count} {
    puts "regions: $count cells joined the region where they stand"
  }
}
