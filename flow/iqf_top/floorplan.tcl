source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
read_kit
read_verilog $netlist
link_design $design
read_constraints

# outline: partitions stacked against the east edge, the port column beside them and the strip in the
# rest of the fixed outline
set block [ord::get_db_block]
set db [ord::get_db]
set links [lsort [get_cells -hier -filter "ref_name == $partition"]]
if {[llength $links] != 4} {
  error "floorplan: expected four partitions, found [llength $links]"
}
set master [$db findMaster $partition]
set link_width [expr {[$master getWidth] / 1e3}]
set link_height [expr {[$master getHeight] / 1e3}]
set channel [snap_up $channel 0.42]
set core_bottom [snap_up $edge_margin $row_height]
lassign $die_size die_width die_height
set core_height [expr {$die_height - 2 * $core_bottom}]
set core_top [expr {$core_bottom + $core_height}]
if {$core_height < 4 * $link_height + 3 * $channel || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: a core of $core_height um does not hold four partitions and their channels in whole rows"
}
set column_x [expr {$die_width - $port_column}]
set link_x [expr {$column_x - $link_width}]
set strip_width [expr {$link_x - $channel}]
if {$strip_width < $min_strip_width || abs($link_x / $site_width - round($link_x / $site_width)) > 1e-6} {
  error "floorplan: the partitions at x $link_x um leave no strip of whole sites"
}
puts [format "floorplan: die %.2f x %.2f um, strip %.2f um wide, partitions at x %.2f" \
  $die_width $die_height $strip_width $link_x]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
make_kit_tracks

# rows only in the strip and in the port column, the column's two sites clear of the partitions' edge
set column_rows_x [expr {$column_x + 2 * $site_width}]
set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_strip $site_master 0 [lindex $origin 1] $orient HORIZONTAL \
    [expr {round($strip_width / $site_width)}] [to_dbu $site_width]
  odb::dbRow_create $block ${name}_column $site_master [to_dbu $column_rows_x] [lindex $origin 1] $orient HORIZONTAL \
    [expr {round(($die_width - $column_rows_x) / $site_width)}] [to_dbu $site_width]
}

# nothing between the strip and the port column: partitions and channels
create_blockage -region [list $strip_width $core_bottom $column_x $core_top]

# link 0 at the north, each partition one channel above the next
foreach cell $links {
  set name [get_full_name $cell]
  if {![regexp {link([0-3])} $name -> link]} {
    error "floorplan: no position for partition $name"
  }
  set y [expr {$core_bottom + (3 - $link) * ($link_height + $channel)}]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [to_dbu $link_x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Pins where release 1.2 placed them, so that the chip's wiring to the block stays as it was. The table
# holds every signal port: the baseband ports beside their links and the register port, clocks and the
# top's chains at the middle of the west edge, the link ports on the east edge across from the partitions'
# own pins.
source [file join [file dirname [info script]] pins.tcl]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $frozen_pins] != $signal_ports} {
  error "floorplan: the pin table holds [llength $frozen_pins] pins for $signal_ports signal ports"
}
foreach pin $frozen_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# the east pins must still face the partitions' own pins, and every pin stand where the table puts it
foreach cell $links {
  set inst [$block findInst [get_full_name $cell]]
  regexp {link([0-3])} [$inst getName] -> link
  set y [lindex [$inst getLocation] 1]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match link_* $name]} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set port_pin [lindex [[$block findBTerm link${link}_[string range $name 5 end]] getBPins] 0]
    set box [lindex [$port_pin getBoxes] 0]
    if {[$box yMin] + [$box yMax] != 2 * $y + [$shape yMin] + [$shape yMax] ||
        [[$box getTechLayer] getName] ne [[$shape getTechLayer] getName]} {
      error "floorplan: pin link${link}_[string range $name 5 end] is not across from its partition's pin"
    }
  }
}
foreach pin $frozen_pins {
  lassign $pin name layer x y width height
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set centre [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
  if {[lindex $centre 0] != 2 * [to_dbu $x] || [lindex $centre 1] != 2 * [to_dbu $y]} {
    error "floorplan: pin $name is not where the table puts it"
  }
}

save_stage floorplan
