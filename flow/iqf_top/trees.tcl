# Repair alone strings the loads of the core reset and of scan_en on one chain of buffers, so that a far
# partition's pin sits behind dozens of them. The root here drives one buffer for each partition pin and
# each region, these drive one buffer for each band of the region, and repair builds only the short trees
# below the bands.

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc tree_buffer {pins location name} {
  global tree_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $tree_cell -load_pins $pins \
    -location [lmap value $location { expr {$value / double($dbu)} }] -buffer_name $name -net_name $name]
  sta::db_to_sta_pin [[sta::sta_to_db_inst $buffer] findITerm A]
}

# loads of a net by the region of their cell; each partition pin is a load of its own
proc loads_by_region {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend loads "[$inst getName]_[get_property $pin lib_pin_name]" $pin
    } else {
      dict lappend loads [[$inst getGroup] getName] $pin
    }
  }
  return $loads
}

proc build_tree {net prefix} {
  global tree_band
  set block [ord::get_db_block]
  set band [to_dbu $tree_band]
  lassign [row_extents] strip_right column_left
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  # buffers at an edge stand two rows inside it
  set inset [to_dbu 7.5]
  set count 0

  dict for {name pins} [loads_by_region $net] {
    set region [$block findRegion $name]

    # a partition pin gets a buffer in the strip beside it
    if {$region eq "NULL"} {
      lassign [pin_location [lindex $pins 0]] x y
      tree_buffer $pins [list [expr {$strip_right - $inset}] $y] ${prefix}_$name
      incr count
      continue
    }

    # each band of the region, one buffer at the centre of its loads
    set box [lindex [$region getBoundaries] 0]
    set bands {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      dict lappend bands [expr {($y - [$box yMin]) / $band}] $pin
    }
    set inputs {}
    dict for {index members} $bands {
      lappend inputs [tree_buffer $members [centroid $members] ${prefix}_${name}_$index]
      incr count
    }

    # the region's buffer; in the column it stands at the channel nearest the middle, where a second
    # one at the strip's edge drives it straight through the channel
    if {[string match column* $name]} {
      set y [expr {[$box yMin] < $middle ? [$box yMax] - $inset : [$box yMin] + $inset}]
      set input [tree_buffer $inputs [list [expr {([$box xMin] + [$box xMax]) / 2}] $y] ${prefix}_$name]
      tree_buffer [list $input] [list [expr {$strip_right - $inset}] $y] ${prefix}_${name}_launch
      set_dont_touch [get_nets -of_objects $input]
      incr count 2
    } else {
      tree_buffer $inputs [centroid $inputs] ${prefix}_$name
      incr count
    }
  }
  puts "trees: $count buffers under [get_full_name $net]"
}

# buffers that synthesis put below a net, down to the first cells that are not buffers
proc buffers_under {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
    lappend found [get_full_name $cell]
    lappend found {*}[buffers_under [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  }
  return $found
}

# buffers that synthesis put ahead of a net, up to the first cell that is not a buffer
proc buffers_above {net} {
  set found {}
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  while {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
    lappend found [get_full_name $driver]
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  }
  return $found
}
