# Rising-edge clock arrival at every edge-triggered register: a dict from clock pin to {clock early late},
# in ns with the SDC's derates. Registers that no clock reaches rising are listed in the caller's unclocked.
proc register_arrivals {} {
  upvar 1 unclocked unclocked
  set unclocked {}
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"
        || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$late tag] -> clock]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set found $pin [list $clock [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
  }
  return $found
}

# the partition copy that holds a register, or top
proc register_group {pin} {
  if {[regexp {^(u_link[0-3])/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

proc statistics {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}
