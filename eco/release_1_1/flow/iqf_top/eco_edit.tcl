source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# The released top's routed database, copied in as release.odb. Release 1.1 clears each link's RTD valid
# register on the link's loss of hyperframe sync: valid_next = (valid | event) & !loss, one gate ahead of
# the register's D pin. The loss pulse's shift gate sits by the partition's pin, up to a strip's width
# from the register, and its nor2b_1 already drives the event counter, so the new branch starts at a
# buffer beside it.
open_corners release
read_built_constraints
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

# the fill goes, and comes back around the new cells at the end
global_route -start_incremental
remove_fillers

# released placement status of every other cell, restored after legalizing the new ones
set released_status {}
foreach inst [$block getInsts] {
  dict set released_status $inst [$inst getPlacementStatus]
}

# each link's valid register, its D net and the shift-gated loss pulse, found through the netlist
set added {}
set touched {}
foreach link [lsort [get_cells -hier -filter "ref_name == $partition"]] {
  set index [string range [get_full_name $link] end end]
  set valid_net [$block findNet "g_link\[$index\].u_rtd.valid"]
  if {$valid_net eq "NULL"} {
    error "eco: no RTD valid net of link $index"
  }
  set register [[driver_of $valid_net] getInst]
  if {![is_scan_flop $register]} {
    error "eco: [$register getName] drives the valid net and is no scan flop"
  }
  set d_pin [$register findITerm D]
  set next_net [$d_pin getNet]

  set loss_pin [[$block findInst [get_full_name $link]] findITerm stat_rx_sync_loss]
  set gates {}
  foreach iterm [[$loss_pin getNet] getITerms] {
    if {[string match "g_link\\\[$index\\\].u_gate_stat.*" [string map {\\ {}} [[$iterm getInst] getName]]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    error "eco: link $index loss pin reaches [llength $gates] shift gates"
  }
  set shift_gate [lindex $gates 0]
  set loss_net [[$shift_gate findITerm Y] getNet]

  # buffer at the shift gate, new gate at the register, both legalized below
  set buffer [odb::dbInst_create $block $buffer_master eco_rtd_loss_buffer_$index]
  set branch_net [odb::dbNet_create $block eco_rtd_loss_$index]
  [$buffer findITerm A] connect $loss_net
  [$buffer findITerm X] connect $branch_net
  $buffer setLocation {*}[$shift_gate getLocation]
  $buffer setPlacementStatus PLACED

  set gate [odb::dbInst_create $block $gate_master eco_rtd_valid_clear_$index]
  set cleared_net [odb::dbNet_create $block eco_rtd_valid_next_$index]
  $d_pin disconnect
  $d_pin connect $cleared_net
  [$gate findITerm A] connect $branch_net
  [$gate findITerm B_N] connect $next_net
  [$gate findITerm Y] connect $cleared_net
  $gate setLocation {*}[$register getLocation]
  $gate setPlacementStatus PLACED
  puts "eco: link $index [$register getName] D from [$next_net getName] through [$gate getName],\
    loss [$loss_net getName] of [$shift_gate getName] through [$buffer getName]"
  lappend added $buffer $gate
  lappend touched $next_net $loss_net $branch_net $cleared_net
}
join_regions
global_connect

# only the new gates move: every released cell is locked while they are legalized
dict for {inst status} $released_status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $released_status {
  $inst setPlacementStatus $status
}
foreach gate $added {
  lassign [$gate getLocation] x y
  puts [format "eco: %s placed at %.2f %.2f" [$gate getName] [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
check_placement -verbose

# the touched nets lose their wires and are routed again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets to route"

save_stage eco_edit
