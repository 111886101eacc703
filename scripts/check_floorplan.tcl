# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (iqf_link or iqf_top) and CHECK_DEF set
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
source flow/$level/settings.tcl

set utilization_tolerance 0.03
set channel_tolerance 0.5
set column_range {16.0 22.0}
set max_top_strap_width 30.0
set wide_strap 5.0
set wide_spacing 5.0
set side_by_side 50.0
set middle_reach 300.0
set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "pass: $message"
}
proc box_width {box} {
  expr {[$box xMax] - [$box xMin]}
}
proc box_height {box} {
  expr {[$box yMax] - [$box yMin]}
}
proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

if {![file exists $def_file]} {
  puts "FAIL: no layout at $def_file"
  exit 1
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc is_filler {master} {
  expr {[string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]}
}
proc std_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set inst
  }
}

# placement
set unplaced [lmap inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  $inst getName
}]
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
} else {
  pass "every instance is placed"
}

# rows where cells can go: for the top, the strip alone
set rows_area 0.0
set strip_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$level eq "iqf_top" && [$box xMin] > [$die xMin]} continue
  set rows_area [expr {$rows_area + [um [box_width $box]] * [um [box_height $box]]}]
  set strip_right [expr {max($strip_right, [$box xMax])}]
}
set cell_area 0.0
set outside_area 0.0
foreach inst [std_cells] {
  set box [$inst getBBox]
  set area [expr {[um [box_width $box]] * [um [box_height $box]]}]
  if {$level eq "iqf_top" && [$box xMin] >= $strip_right} {
    set outside_area [expr {$outside_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the tree and the repairs after placement bring the routed layout up to the target
set placed_target [expr {$utilization_target / $routing_growth}]
set utilization [expr {$cell_area / $rows_area}]
set figures [format "%.1f%% (%.0f um2 of cells over %.0f um2), placed target %.1f%% +- %.0f" \
  [expr {100 * $utilization}] $cell_area $rows_area [expr {100 * $placed_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $placed_target) > $utilization_tolerance} {
  fail "utilization $figures"
} else {
  pass "utilization $figures"
}
if {$level eq "iqf_top"} {
  puts [format "note: %.0f um2 of cells in the port column" $outside_area]
}

# routing layers against the locked limits
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> locked_top]} {
  fail "no top_layer in signoff/$level.limits.toml"
} elseif {$max_routing_layer ne $locked_top} {
  fail "routing reaches $max_routing_layer, the limit is $locked_top"
} else {
  pass "routing up to $max_routing_layer"
}
set top_level [[$tech findLayer $locked_top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "shapes above $locked_top on [lsort -unique $high]"
} else {
  pass "no pin or supply wire above $locked_top"
}

# pins: side of each port
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  lindex $boxes 0
}
proc pin_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc signal_ports {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

if {$level eq "iqf_link"} {
  # SRAM rows: transmit at the north facing south, receive at the south facing north
  set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
  }]
  if {[llength $srams] != 4} {
    fail "expected four SRAM banks, found [llength $srams]"
  }
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set pin_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
    set facing [expr {$pin_y / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
    if {[string match *tx_bank* $name]} {
      set ok [expr {[$box yMax] == [$die yMax] && $facing eq "south"}]
      set want "north edge, pins facing south"
    } else {
      set ok [expr {[$box yMin] == [$die yMin] && $facing eq "north"}]
      set want "south edge, pins facing north"
    }
    if {$ok} {
      pass "$name at the $want ([$inst getOrient])"
    } else {
      fail "$name should be at the $want, is at y [um [$box yMin]] with pins facing $facing ([$inst getOrient])"
    }
  }

  # band between the rows, SRAM halos kept clear
  set band_bottom Inf
  set band_top -Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
  }
  set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron]) - 1}]
  set intruders {}
  foreach inst [std_cells] {
    set box [$inst getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
      lappend intruders [$inst getName]
      continue
    }
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells in SRAM keep-outs or outside the band, first [lindex $intruders 0]"
  } else {
    pass [format "cells in the band (%.2f to %.2f um), %.1f um clear of every SRAM" [um $band_bottom] [um $band_top] $sram_halo]
  }

  # pins on the band's west edge, link ports on its east edge
  set misplaced {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    set want [expr {[string match link_* $name] ? "east" : "west"}]
    if {$box eq ""} {
      lappend misplaced "$name (no pin)"
    } elseif {[pin_edge $box] ne $want || [pin_y $box] < $band_bottom || [pin_y $box] > $band_top} {
      lappend misplaced "$name ([pin_edge $box] at y [um [$box yMin]], wanted $want)"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their side of the band: [lrange $misplaced 0 4]"
  } else {
    pass "[llength [signal_ports]] pins on the band's west and east edges"
  }

  # supply pins: upright straps over the full height
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set full 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $strap_layer && [box_height $box] == [box_height $die]} {
            incr full
          }
        }
      }
    }
    if {$full < 2} {
      fail "$net has $full full-height $strap_layer pins"
    } else {
      pass "$net has $full full-height $strap_layer pins"
    }
  }
}

if {$level eq "iqf_top"} {
  # partitions stacked against the east edge, link 0 at the north
  set links [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set inst
  }]
  set links [lsort -command {apply {{a b} {
    regexp {link([0-9])} [$a getName] -> x
    regexp {link([0-9])} [$b getName] -> y
    expr {$x - $y}
  }}} $links]
  if {[llength $links] != 4} {
    fail "expected four partitions, found [llength $links]"
  }
  set spans {}
  set previous ""
  foreach inst $links {
    set name [$inst getName]
    set box [$inst getBBox]
    regexp {link([0-9])} $name -> link
    dict set spans $link [list [$box yMin] [$box yMax]]
    set column [um [expr {[$die xMax] - [$box xMax]}]]
    set strip_gap [um [expr {[$box xMin] - $strip_right}]]
    if {[$inst getOrient] ne "R0" || $column < [lindex $column_range 0] || $column > [lindex $column_range 1]} {
      fail [format "%s should stand upright %.0f to %.0f um from the east edge, is %s at %.2f um" \
        $name {*}$column_range [$inst getOrient] $column]
    } elseif {$strip_gap < $channel - $channel_tolerance} {
      fail [format "%s is %.2f um from the strip" $name $strip_gap]
    } else {
      pass [format "%s with a %.2f um port column and a %.2f um channel to the strip" $name $column $strip_gap]
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      if {abs($gap - $channel) > $channel_tolerance} {
        fail [format "%s should lie %.0f um below %s, is %.2f um" $name $channel [$previous getName] $gap]
      } else {
        pass [format "%s %.2f um below %s" $name $gap [$previous getName]]
      }
    }
    set previous $inst
  }

  # each link's carrier tables, baseband slices and shift gates within its own partition's span and half
  # a channel on either side
  set half_channel [expr {$channel * [$block getDbUnitsPerMicron] / 2}]
  set owned 0
  set strays {}
  foreach inst [std_cells] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(?:u_carrier_config\.g_link\[|g_link\[|u_bb_(?:tx|rx)_slice)([0-3])} $name -> link]} continue
    incr owned
    lassign [dict get $spans $link] bottom top
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $bottom - $half_channel || $y > $top + $half_channel} {
      lappend strays [format "%s at y %.0f" $name [um $y]]
    }
  }
  if {!$owned} {
    fail "no cell of a link's tables, slices or shift gates found"
  } elseif {[llength $strays]} {
    fail "[llength $strays] of $owned cells of the links' tables, slices and shift gates lie off their partition's span: [lrange $strays 0 2]"
  } else {
    pass "$owned cells of the links' tables, slices and shift gates beside their own partitions"
  }

  # register port, timer and clock entry at the middle of the strip
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set central 0
  set far {}
  foreach inst [std_cells] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_reg_port|u_frame_timer|u_test_clocks|u_core_reset_sync|u_reg_reset_sync)\.} $name] ||
        [regexp {^u_reg_port\.(count|g_link)} $name]} continue
    incr central
    set box [$inst getBBox]
    set away [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]]
    if {$away > $middle_reach} {
      lappend far [format "%s %.0f um" $name $away]
    }
  }
  if {!$central} {
    fail "no cell of the register port, timer or clock entry found"
  } elseif {[llength $far]} {
    fail "[llength $far] of $central cells of the register port, timer and clock entry lie over $middle_reach um from the middle: [lrange $far 0 2]"
  } else {
    pass "$central cells of the register port, timer and clock entry within $middle_reach um of the middle"
  }

  # no cell over the partitions or in the channels
  set intruders {}
  foreach inst [std_cells] {
    set box [$inst getBBox]
    if {[$box xMax] > $strip_right && [$box xMin] < [[[lindex $links 0] getBBox] xMax]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells outside the strip and the port column, first [lindex $intruders 0]"
  } else {
    pass "cells only in the strip and the port column"
  }

  # baseband and register ports west, each link's ports east within its partition's span
  set misplaced {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "$name (no pin)"
    } elseif {[regexp {^link([0-9])_} $name -> link]} {
      lassign [dict get $spans $link] bottom top
      if {[pin_edge $box] ne "east" || [pin_y $box] < $bottom || [pin_y $box] > $top} {
        lappend misplaced "$name ([pin_edge $box] at y [um [$box yMin]])"
      }
    } elseif {[pin_edge $box] ne "west"} {
      lappend misplaced "$name ([pin_edge $box])"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] ports off their edge: [lrange $misplaced 0 4]"
  } else {
    pass "[llength [signal_ports]] ports on their edges"
  }

  # supply taps and TopMetal2 straps
  foreach net {VDD VSS} {
    set north 0
    set south 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_strap_layer} continue
          if {[$box yMax] == [$die yMax]} { incr north }
          if {[$box yMin] == [$die yMin]} { incr south }
        }
      }
    }
    if {$north != $taps_per_edge || $south != $taps_per_edge} {
      fail "$net has $north taps north and $south south, $taps_per_edge each wanted"
    } else {
      pass "$net has $taps_per_edge $top_strap_layer taps on each edge"
    }
  }
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wide {}
  set close {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {[um [expr {min($x2 - $x1, $y2 - $y1)}]] > $max_top_strap_width} {
      lappend wide $strap
    }
  }
  foreach a $straps {
    lassign $a ax1 ay1 ax2 ay2
    if {[um [expr {min($ax2 - $ax1, $ay2 - $ay1)}]] <= $wide_strap} continue
    foreach b $straps {
      if {$a eq $b} continue
      lassign $b bx1 by1 bx2 by2
      if {[um [expr {min($bx2 - $bx1, $by2 - $by1)}]] <= $wide_strap} continue
      set run_y [um [expr {min($ay2, $by2) - max($ay1, $by1)}]]
      set space_x [um [expr {max($ax1, $bx1) - min($ax2, $bx2)}]]
      if {$run_y > $side_by_side && $space_x > 0 && $space_x < $wide_spacing} {
        lappend close [list $a $b]
      }
    }
  }
  if {[llength $wide] || [llength $close]} {
    fail "[llength $wide] $top_strap_layer straps over $max_top_strap_width um, [llength $close] pairs closer than $wide_spacing um"
  } else {
    pass "[llength $straps] $top_strap_layer straps within $max_top_strap_width um and $wide_spacing um apart"
  }
}

# scan: every flop a scan flop on scan_en, chains from their ports through their own flops
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_twin [$master getName]] ne ""} {
    lappend plain [$inst getName]
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops without scan, first [lindex $plain 0]"
} else {
  pass "[llength $flops] flops, every one a scan flop"
}

proc is_buffer {inst} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads of a net through buffers: scan data pins, block pins and ports
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[is_buffer $inst]} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $found
}

proc trace_chain {in_port out_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} {
    return [list error "no port $in_port"]
  }
  set members {}
  set net [$bterm getNet]
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] > 1} {
      return [list error "$in_port branches to [llength $next] flops after [llength $members]"]
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {$inst in $members} {
        return [list error "$in_port loops at [$inst getName]"]
      }
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[list port $out_port] in $ports} {
      return [list ok $members]
    }
    return [list error "$in_port ends after [llength $members] flops, not at $out_port"]
  }
}

proc drives_only_a_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

set chained {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lassign [trace_chain "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] verdict result
  if {$verdict ne "ok"} {
    fail "chain $chain: $result"
    continue
  }
  set last [lindex $result end]
  if {[string match $sync_first_stage [$last getName]] || [drives_only_a_flop $last]} {
    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
  } else {
    pass "chain $chain: [llength $result] flops, last [$last getName]"
  }
  lappend chained {*}$result
}
set missing [expr {[llength $flops] - [llength [lsort -unique $chained]]}]
if {$missing} {
  fail "$missing scan flops in no chain of this group"
} elseif {[llength $chained]} {
  pass "every scan flop in one of the group's $scan_chains chains"
}

set enable [[$block findBTerm $scan_enable_port] getNet]
set loose 0
set enable_nets [list $enable]
set queue [list $enable]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set out [output_of [$iterm getInst]]
      lappend enable_nets $out
      lappend queue $out
    }
  }
}
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops have their enable off $scan_enable_port"
} else {
  pass "every scan enable on $scan_enable_port"
}

# the partitions' chains run straight between the top's ports and the partition
if {$level eq "iqf_top"} {
  set crooked 0
  foreach inst $links {
    regexp {link([0-9])} [$inst getName] -> link
    for {set bit 0} {$bit < 4} {incr bit} {
      set port [expr {4 * $link + $bit}]
      set in_loads [scan_loads [[$block findBTerm "$scan_in_port\[$port\]"] getNet]]
      set out_loads [scan_loads [[$inst findITerm "$scan_out_port\[$bit\]"] getNet]]
      if {$in_loads ne [list [list block "[$inst getName]/$scan_in_port\[$bit\]"]] ||
          $out_loads ne [list [list port "$scan_out_port\[$port\]"]]} {
        fail "chain $port does not run straight through [$inst getName]"
        incr crooked
      }
    }
  }
  if {!$crooked} {
    pass "chains of the partitions pass the top untouched"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan: $level passed"
