# odb replaces each flop by its scan twin, since the twins have more pins than swapMaster accepts
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops replaced by their scan twins"
  return $count
}

# Synthesis gates the clocks of enabled registers with the kit's scan clock gate and ties its test
# enable low. Each one takes the scan enable here, so that every register shifts.
proc enable_gates_in_test {enable_port gate_master} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq $enable_net} continue
    $pin disconnect
    $pin connect $enable_net
    incr count
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    if {[[$inst findITerm SCE] getNet] ne $enable_net} {
      error "clock gate [$inst getName] has no scan enable"
    }
  }
  puts "scan: $count clock gates take the scan enable"
  return $count
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# a flop whose output feeds nothing but one other flop's data pin, as a synchronizer's first stage does
proc feeds_only_a_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  expr {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"}
}

proc ends_badly {inst first_stage_pattern} {
  expr {[string match $first_stage_pattern [$inst getName]] || [feeds_only_a_flop $inst]}
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# flops in lanes along the long side of their spread, snaked and cut into equal chains
proc order_scan_flops {flops chains lane_width} {
  set xs {}
  set ys {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$x_span >= $y_span} {
    set along $xs
    set across $ys
  } else {
    set along $ys
    set across $xs
  }
  set base [tcl::mathfunc::min {*}$across]
  set keyed {}
  foreach inst $flops a $along c $across {
    set lane [expr {int(($c - $base) / $lane_width)}]
    set key [expr {$lane % 2 ? -$a : $a}]
    lappend keyed [list $lane $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set ordered [lmap entry $sorted { lindex $entry 3 }]
  set size [expr {int(ceil([llength $ordered] / double($chains)))}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend result [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  }
  return $result
}

# Chains never mix clock domains. Where chain_clocks names the clock of each chain in turn, a domain's
# flops fill the chains named for it, so that the constraints can time those chains' ports on that clock;
# otherwise each domain gets chains in proportion to its flops, at least one.
proc domain_chains {flops chains {chain_clocks {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unclocked {}
  # the database escapes brackets in names, timing does not
  foreach inst $flops {
    dict set unclocked [string map {\\ {}} [$inst getName]] $inst
  }
  set domains {}
  foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $unclocked $name]} {
        lappend members [dict get $unclocked $name]
        dict unset unclocked $name
      }
    }
    if {[llength $members]} {
      lappend domains [list [get_name $clock] $members]
    }
  }
  set domains [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} $domains]
  set unclocked [dict values $unclocked]
  if {![llength $domains]} {
    set domains [list [list none {}]]
  }
  lset domains 0 1 [concat [lindex $domains 0 1] $unclocked]
  if {[llength $domains] > $chains} {
    error "scan: [llength $domains] clock domains for $chains chains"
  }
  set lane_width [expr {4 * 3.78 * $dbu}]

  # chains by the clocks named for them
  if {[llength $chain_clocks]} {
    if {[llength $chain_clocks] != $chains} {
      error "scan: [llength $chain_clocks] chain clocks for $chains chains"
    }
    set order [lrepeat $chains {}]
    foreach domain $domains {
      lassign $domain clock members
      set positions [lsearch -all -exact $chain_clocks $clock]
      if {![llength $positions]} {
        error "scan: [llength $members] flops on $clock, which no chain is named for"
      }
      puts "scan: [llength $members] flops on $clock in chains [join $positions {, }]"
      foreach position $positions part [order_scan_flops $members [llength $positions] $lane_width] {
        lset order $position $part
      }
    }
    return $order
  }

  set counts [lmap domain $domains {
    expr {max(1, round($chains * [llength [lindex $domain 1]] / double([llength $flops])))}
  }]
  while {[tcl::mathop::+ {*}$counts] > $chains} {
    lset counts 0 [expr {[lindex $counts 0] - 1}]
  }
  while {[tcl::mathop::+ {*}$counts] < $chains} {
    lset counts 0 [expr {[lindex $counts 0] + 1}]
  }
  set order {}
  foreach domain $domains count $counts {
    puts "scan: [llength [lindex $domain 1]] flops on [lindex $domain 0] in $count chains"
    lappend order {*}[order_scan_flops [lindex $domain 1] $count $lane_width]
  }
  return $order
}

proc stitch_scan_chains {order first_port in_port out_port first_stage_pattern order_file} {
  set block [ord::get_db_block]
  set chains [llength $order]
  set out [open $order_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    if {![llength $members]} {
      error "scan: chain $chain has no flops"
    }

    # no chain may end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![ends_badly [lindex $members $index] $first_stage_pattern]} break
    }
    if {$index < 0} {
      error "scan: chain $chain has only first stages"
    }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $tail]
    }

    set port [expr {$first_port + $chain}]
    set in_term [$block findBTerm "$in_port\[$port\]"]
    set out_term [$block findBTerm "$out_port\[$port\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: ports $in_port\[$port\] and $out_port\[$port\] are needed"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$port\]"]
      $in_term connect $previous
    }
    foreach inst $members {
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set previous [output_net [$inst findITerm Q]]
    }

    # the port's tie-off goes, the last flop drives it
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    $out_term connect $previous

    puts $out "chain $port [$in_term getName] [$out_term getName] [llength $members]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
    puts "scan: chain $port [llength $members] flops"
  }
  close $out
}
