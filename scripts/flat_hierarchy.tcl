# The flat session writes its slacks to FLAT_SLACKS. The session with FLAT_LINK_VIEWS reads them back and
# fails where the views' slack is above the flat one by more than FLAT_MAX_OPTIMISM.
set table $::env(FLAT_SLACKS)
set links [expr {[info exists ::env(FLAT_THROUGH_LINKS)] ? $::env(FLAT_THROUGH_LINKS) : {0 1 2 3}}]

source [file join [file dirname [info script]] flat_design.tcl]

# clk_core and clk_reg have no common period, which every search below would repeat
suppress_msg 1010

proc keep {key slack} {
  global slacks
  if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
    dict set slacks $key $slack
  }
}

proc worst_of {path_ends} {
  set worst ""
  foreach end $path_ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slacks [dict create]

# Paths into a partition end inside it when flat and at its pin in the view, so they are compared by the
# input pin they pass, on the side that binds at this corner. Flat, the vertex slack of a pin is no bound
# for the paths through it, since its clock reconvergence credit is that of another path, so each pin's
# paths are searched.
set side [dict get {slow max typ max fast min} $corner]
foreach index $links {
  foreach pin [get_pins u_link$index/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [string match */clk $name]} continue
    # a search frees the path ends of the one before, so each is read at once
    set searches [list -through]
    if {$hierarchical} {
      lappend searches -to
    }
    foreach search $searches {
      set worst [worst_of [find_timing_paths -path_delay $side $search $pin -group_path_count 1 -endpoint_path_count 1]]
      if {$worst ne ""} {
        keep "$side $name" $worst
      }
    }
  }
}

# every endpoint of the top
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [[$end vertex] pin]]
    if {![string match u_link* $pin]} {
      keep "$side $pin" [sta::time_sta_ui [$end slack]]
    }
  }
}

if {!$hierarchical} {
  set channel [open $table w]
  dict for {key slack} $slacks {
    puts $channel "$key $slack"
  }
  close $channel
  puts "flat hierarchy $mode $corner: PASS: [dict size $slacks] slacks in $table"
  exit 0
}

# the views against the flat slacks
set margin $::env(FLAT_MAX_OPTIMISM)
set flat [dict create]
set channel [open $table r]
while {[gets $channel line] >= 0} {
  lassign $line path_side pin slack
  dict set flat "$path_side $pin" $slack
}
close $channel

set failures {}
set unmatched {}
set compared 0
set worst [dict create max {} min {}]
dict for {key slack} $slacks {
  if {![dict exists $flat $key]} {
    lappend unmatched $key
    continue
  }
  incr compared
  set optimism [expr {$slack - [dict get $flat $key]}]
  set path_side [lindex $key 0]
  if {[dict get $worst $path_side] eq "" || $optimism > [lindex [dict get $worst $path_side] 0]} {
    dict set worst $path_side [list $optimism [lindex $key 1] $slack [dict get $flat $key]]
  }
  if {$optimism > $margin} {
    lappend failures [format "%s %s %.4f ns over flat %.4f ns" $path_side [lindex $key 1] $slack [dict get $flat $key]]
  }
}
dict for {key slack} $flat {
  if {![dict exists $slacks $key]} {
    lappend unmatched $key
  }
}

set summary {}
foreach {path_side check} {max setup min hold} {
  if {[dict get $worst $path_side] eq ""} continue
  lassign [dict get $worst $path_side] optimism pin slack flat_slack
  lappend summary [format "%s %+.4f ns at %s (views %.4f, flat %.4f)" $check $optimism $pin $slack $flat_slack]
}
foreach line [lrange $failures 0 19] {
  puts "optimistic: $line"
}
foreach key [lrange $unmatched 0 19] {
  puts "unmatched: $key"
}
set verdict [expr {[llength $failures] || [llength $unmatched] ? "FAIL" : "PASS"}]
puts [format "flat hierarchy %s %s: %s (margin %s ns): %d compared, %d optimistic, %d unmatched; %s" \
  $mode $corner $verdict $margin $compared [llength $failures] \
  [llength $unmatched] [join $summary {; }]]
exit [expr {$verdict ne "PASS"}]
